# TopMetal2 spacing of wide lines

# Read the layout
# The flow's session gives the technology, cell and macro views, and SLC_DEF
# names the layout. The figures are the kit's rule TM2.bR: lines wider than
# 5 um keep 5 um apart where they run side by side for more than 50 um. The
# technology LEF does not carry the rule, so neither the grid generator nor
# the router keeps it.
set layer_name TopMetal2
set wide 5.0
set spacing 5.0
set run 50.0
puts "tm2_spacing: $::env(SLC_DEF), $layer_name lines over $wide um wide at least $spacing um apart\
    where they run side by side for over $run um"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $layer_name]
if {$layer eq "NULL"} {
    puts "tm2_spacing: FAIL, the technology has no layer $layer_name"
    exit 1
}

# Collect every shape on the layer as {owner x0 y0 x1 y1} in microns
# Straps and rings are special wires, pins are the ports' shapes, and the
# views of placed macros may add pins and obstructions of their own.
proc um {value} {
    ord::dbu_to_microns $value
}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [[$bterm getNet] getName] [um [$box xMin]] [um [$box yMin]] \
                    [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list "[$inst getName]/[$mterm getName]" $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list "[$inst getName]/obstruction" $box]
    }
    foreach entry $boxes {
        lassign $entry owner box
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        set rect [odb::Rect]
        $box getBox $rect
        $transform apply $rect
        lappend shapes [list $owner [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
}
if {[llength $shapes] == 0} {
    puts "tm2_spacing: FAIL, the layout has no shape on $layer_name"
    exit 1
}

# Join the pieces of each line
# Shapes of one owner that overlap or touch and share their width across
# the line's direction become one line, so that a strap cut into pieces still
# counts its whole run.
proc join_lines {shapes} {
    set keyed {}
    foreach shape $shapes {
        lassign $shape owner x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            dict lappend keyed [list $owner h $y0 $y1] [list $x0 $x1]
        } else {
            dict lappend keyed [list $owner v $x0 $x1] [list $y0 $y1]
        }
    }
    set lines {}
    dict for {key spans} $keyed {
        lassign $key owner direction low high
        set spans [lsort -real -index 0 $spans]
        lassign [lindex $spans 0] start end
        foreach span [lrange $spans 1 end] {
            lassign $span from to
            if {$from <= $end} {
                set end [expr {max($end, $to)}]
                continue
            }
            lappend lines [make_line $owner $direction $low $high $start $end]
            lassign $span start end
        }
        lappend lines [make_line $owner $direction $low $high $start $end]
    }
    return $lines
}
proc make_line {owner direction low high start end} {
    if {$direction eq "h"} {
        return [list $owner $start $low $end $high]
    }
    return [list $owner $low $start $high $end]
}
set lines [join_lines $shapes]

# Check every pair of lines that face each other across a gap
# The width that counts is each line's extent across the gap, and the run is
# the length over which the two face each other.
set wide_lines 0
foreach line $lines {
    lassign $line owner x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide} {
        incr wide_lines
    }
}
set checked 0
set violations {}
set closest 1e12
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] owner_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] owner_b bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x > 0.0 && $gap_y < 0.0} {
            set gap $gap_x
            set side_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
            set width_a [expr {$ax1 - $ax0}]
            set width_b [expr {$bx1 - $bx0}]
        } elseif {$gap_y > 0.0 && $gap_x < 0.0} {
            set gap $gap_y
            set side_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set width_a [expr {$ay1 - $ay0}]
            set width_b [expr {$by1 - $by0}]
        } else {
            continue
        }
        if {max($width_a, $width_b) <= $wide || $side_run <= $run} {
            continue
        }
        incr checked
        set closest [expr {min($closest, $gap)}]
        if {$gap < $spacing} {
            lappend violations [format "%s and %s %.3f um apart over %.2f um, widths %.2f and %.2f um, near (%.2f, %.2f)" \
                $owner_a $owner_b $gap $side_run $width_a $width_b [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}]]
        }
    }
}

# Report and judge
puts "tm2_spacing: [llength $shapes] shapes in [llength $lines] lines, $wide_lines of them wider than $wide um"
if {$checked == 0} {
    puts "tm2_spacing: no wide line runs beside another for over $run um"
} else {
    puts [format "tm2_spacing: %d pairs of lines face each other over more than %.0f um, the closest %.3f um apart" \
        $checked $run $closest]
}
foreach violation [lrange $violations 0 19] {
    puts "tm2_spacing: violation, $violation"
}
if {[llength $violations] > 0} {
    puts "tm2_spacing: FAIL, [llength $violations] violations"
    exit 1
}
puts "tm2_spacing: PASS"
