First synthesis and staging depth
=================================

The first synthesis of the full RTL ran with ``make synth`` (Yosys with
``read_slang``, flat, delay-oriented ABC mapping at 8.138 ns on the slow
library, SRAMs and kit cells as black boxes). The same RTL was then synthesized
with ``STAGE_DEPTH`` at 4 and 16 in a scratch copy of the package, to see how
far the staging depth moves the size.

The mapping script leaves about one buffer for every four cells. They are
removed at the floorplan, so cells are counted without them and without the
tie cells, as sign-off counts logic cells. At a depth of 8::

    42291 7.02E+05 cells
     8340 sg13g2_buf_*
     7937 3.89E+05   sg13g2_dfrbpq_1
      115 3.55E+03   sg13g2_slgcp_1

=============  ===========  ==================  ================
STAGE_DEPTH    all cells    without buffers     area, all (um2)
=============  ===========  ==================  ================
4              40,959       32,764              667,892
8              42,291       33,949              701,534
16             44,867       36,336              771,270
=============  ===========  ==================  ================

The plan counts on about 31,000 cells. A depth of 4 comes nearest, 6% above
the plan, and each word of depth costs about 150 cells on each port. The
package now holds 4, and every later run uses it.

Flops without a reset take a tie cell each at the floorplan (5,738 ties at a
depth of 4), since every flop of the kit has a reset pin. The floorplan counts
them into the starting utilization.
