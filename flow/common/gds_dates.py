# GDS without write dates

# Write the library again with its dates zeroed, so that a rebuild of the
# same layout gives the same file. Checks that compare GDS files by their
# checksum then accept a rebuilt copy.
import pya

layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"gds_dates: {gds} written without dates")
