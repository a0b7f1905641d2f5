====================
Route, R1 to R3
====================

Run C1 never finished its detailed route: every violation lay in the residual file, where the placer had packed the
cluster region at 0.76 and then reverted its routability pass (``clock_tree.rst``). Runs R1 to R3 took the same RTL
(3301e67) from the floorplan with a larger cluster region, and R3 reached a routed database.

Cluster region
==============

R1 (5e107fd, 7aca774) sized the region at 55% and gave it a second box reaching down west of the stack. The placer
first stopped on GPL-0307, because the sparse sample-channel region's overflow wavered near 0.2 while the cluster
spread; ``MAX_PLACE_STEP_COEF`` of 1.03 placed it. Global routing then overflowed over the stack, 2,155 times on
tiles without vertical capacity. The placer treats a region as its bounding box, and about 800 cluster cells had gone
into the upper channel's notch, so their nets crossed the banks::

    violation type: Vertical congestion
            srcs: net:u_residual_file/_06571_
            comment: capacity:0 usage:1 overflow:1

R2 (fe751ef) made the region one rectangle, 20 um from the tap SRAM and the stack and out to the core's east edge:
1,292 x 469 um, 61% of the cluster's cells before repair against 65% before. The placer no longer adjusted the
cluster's density and kept a routability target of 0.75 there. Placement met timing (WNS +0.04 ns) and the tree's
repair left WNS +0.007 ns and hold +0.05 ns on placement parasitics. Global routing overflowed 10 times at the lower
channel's west mouth; with Metal5's reserve cut from 0.15 to 0.05 (53ee3af) it ended with none. The detailed route
then followed C1's course, 36,414 and 23,095 violations after its first two iterations, and was stopped.

Metal2 over the file
====================

R3 (7758e8d) kept R2's placement and tree and took another 0.55 of Metal2's capacity away over the box of the file's
cells, so that global routing lifted the file's wires to Metal4 and left Metal2 to pin access. Global routing ended
without overflow::

    Metal2          225027        108943           48.41%             0 /  0 /  0
    Metal3          368953        201365           54.58%             0 /  0 /  0
    Metal4          347091         81343           23.44%             0 /  0 /  0
    Metal5          462014        117042           25.33%             0 /  0 /  0

A file box with 0.65 on Metal2 and 0.45 on Metal3 overflowed 3,612 times and was not used. The detailed route's
violations after each of its nine iterations, against C1's::

    iteration      0       1       2      3      4     5     6     7     8
    C1        39,410  24,979  23,352  9,368  5,712 3,752 3,134 2,623 2,248
    R3        32,072  14,071  13,185  2,902  1,393   901   495   292   257

The flow's antenna repair then inserted 54 diodes and routed again for four more rounds of eight iterations, which
ended between 350 and 490 violations each time.
