Partition cell count and the lane decision
==========================================

The first synthesis of ``slc_part`` was run at both supported lane counts
with ``make part-lanes``, which synthesizes a scratch copy of the parameters
for each. The plan expected about 18,000 cells per partition.

==========  ===========  ===========
Lanes       Cells        Registers
==========  ===========  ===========
6           25,237       5,163
8           29,071       about 5,450
==========  ===========  ===========

Six lanes come nearest 18,000, so ``LANES`` stays at 6. Both counts are well
above the plan's estimate. The registers alone hold about 0.25 mm2: the
weight engine keeps two sets of weights and prefetches the next beam's
estimates (about 1,400 flip-flops, 512 of them for the prefetch), the
captured auxiliary pairs take 512, the lane pipelines about 930 and the
detector's sums and noise estimates 592. Dropping the prefetch would save
about 512 flip-flops and cost about 200 cycles of the weight engine's 1,536.
It was kept, because the engine then finishes the worst block in 1,082
cycles and leaves margin for holds.

The partition outline grows to keep the utilization at 54%, as the
placement record shows.
