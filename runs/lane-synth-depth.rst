=============================================
lane-synth-depth: first synthesis of the lane
=============================================

The partition was synthesized by ORFS at the slow corner (flow/lane/config.mk)
first at EB_DEPTH 8, the planned depth, and again at 6. The figures below are
from the synthesis report and the floorplan stage's count, which excludes
nothing but fill.

========  =========  =====================  =====  ==========
EB_DEPTH  All cells  Logic without buffers  Flops  Area (um2)
========  =========  =====================  =====  ==========
8         39,718     37,171                 5,637  5,213
6         38,984     36,504                 5,205  5,086
========  =========  =====================  =====  ==========

Both counts are far above the 26,000-cell estimate. The ten pin loops take
3,200 to 3,400 cells each (the placed dump of the depth-6 run counts 32,993
cells under pin_slice), the elastic buffer 2,931 at depth 6. Two entries of
the buffer cost about 370 cells, so no depth in range comes near the estimate.
EB_DEPTH is set to 6, the depth nearest to it, as the specification asks.
The deskew range at depth 6 is plus or minus 2 cycles. Nothing was padded or
cut to reach the estimate.

The partition's limits file plans 52,000 cells, so the size check (at most 1.5
times that) is not at risk.
