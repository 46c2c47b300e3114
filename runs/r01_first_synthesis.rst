.. ------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First synthesis of the full RTL and the lane count
.. ------------------------------------------------------------------

=============================
R01 First synthesis and LANES
=============================

The full RTL of commit f84ea59 was synthesized with the project's ORFS
settings (slang front end, RVT first with LVT and SLVT, DFFHQx4 not used,
abc speed script at 943 ps) once at LANES = 2 (``make synth``) and once at
LANES = 3 (the same settings with ``VERILOG_TOP_PARAMS="LANES 3"``). The
counts are those of ``synth_stat.txt``.

The results are given below.

========== =========== ============ ======== ============== ==========
LANES      Instances   Area (um2)   Flops    Buffers, ties  SLVT share
========== =========== ============ ======== ============== ==========
2          180,617     27,530       21,518   15,106         10.9%
3          205,437     31,657       n/r      n/r            n/r
========== =========== ============ ======== ============== ==========

The area includes the ten macros (5,921 um2). n/r: not read.

LANES is 2, because 180,617 is the count nearest 50,000. Neither count is
near it. The plan estimated 44,000 cells and 11,150 flops at two lanes, and
the measured netlist holds about four times the cells and twice the flops.
Nothing was padded and no function was cut.

Unit syntheses (Yosys with abc on the RVT slow library, each unit alone)
show where the cells are.

=================== ======== ======== =================
Unit                Cells    Flops    Plan's cells
=================== ======== ======== =================
footprint_unit      54,933   4,078    12,000
probe_lane (each)   21,204   1,428    6,750
dispatcher          16,935   3,743    2,500 with walker
tile_walker         11,747   1,598
fill_unit           11,156   2,209    3,000 with manager
reorder_buffer      5,457    1,094    2,500
=================== ======== ======== =================

The footprint unit computes U, V and W exactly, two 48 x 16 products for the
position, four 24 x 32 and four 34 x 16 products for the Jacobian, four
squares and the Newton steps, each at one pixel a cycle, which is about
11,700 partial-product bits. The plan's figure allowed for about a fifth of
that. In the lanes the normalization (four 27 x 17 products) and the
bilinear products dominate.

The size check of signoff allows 1.5 times the locked planned size of
100,000 cells, buffers and ties aside. The netlist holds about 165,500 such
cells, so the check is open (signoff/pending). The ways to reduce it are
narrower Jacobian products in the footprint unit, which changes the
specified arithmetic, and folding the Gaussian weight and the
normalization factor into one product per probe in the lanes, which does
not.
