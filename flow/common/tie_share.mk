# Tie cell sharing of both levels
#
# The resize merges only ties that stand close to each other and leaves every
# SRAM input with a tie of its own, about 5.6 flop pins to a tiehi and one pin
# to a tielo. The hook after it regroups every tied pin outside the spares,
# up to the kit's fanout limit to a tie. The span bounds the box round each
# group's pins, which the resize's own full groups kept at 50 to 90 um.
export SLC_TIE_CELLS = sg13g2_tiehi sg13g2_tielo
export SLC_TIE_FANOUT = 8
export SLC_TIE_SPAN = 100
