Partition through global placement
==================================

``make part-place part-check`` took ``slc_part`` at 6 lanes from synthesis
through floorplan, scan replacement, a first placement, chain stitching by
location and global placement, in about 25 s on four threads.

The outline is derived from the cell area at 54% utilization. With 25,237
cells the core is 1,692.0 by 858.1 um (die 1,699.68 by 865.62 um), not the
plan's 0.66 mm height. The SRAMs stand as planned: both 64x64 mirrored on the
south edge with their pins north, both 512x32 in the north corners with their
pins south, and all 319 signal pins and the clock on the north edge between
them.

=================================  ====================
Figure                             Result
=================================  ====================
Placed utilization                 56.0% (target 54% +- 3)
Setup at the slow corner           +0.82 ns, TNS 0
Worst path                         ``u_cross_cov.sum0[31]``, the fold adder
Hold at the fast corner            -0.56 ns, ideal clocks, before repair
Scan                               5,163 flops in four chains of 1,290 or 1,291
Floorplan check                    every item passed
Early sign-off                     PARTIAL, lock, sdc, constrained and
                                   exceptions passed
=================================  ====================

The worst paths lie in the cross-covariance fold and the detector's noise
update, both about 0.8 ns inside the period, so no RTL change was needed for
placed timing. The hold figure is expected before the clock tree and repair.
