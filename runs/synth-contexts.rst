First synthesis and the number of contexts
==========================================

The first synthesis of the whole RTL (commit ede3aaf) was run at every value of ``CONTEXTS`` from 2 to
8, to set the parameter by the rule of the specification: the value nearest 50,000 cells among those
that meet 140 cycles a page at a score latency ``S`` of 24, and never a lower one.

Each point was made with ``make synth CONTEXTS=N SYNTH_OUT=build/synth/contexts-N`` (synthesis at SS
with the func constraints, 8 threads). Cells are every cell of the netlist, macros and tie cells
included. The page time is the larger of 128 and 4(97 + ``S``)/``CONTEXTS`` cycles.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - registers
     - clock gates
     - area (um2)
     - SLVT cells
     - page time (cycles)
   * - 2
     - 30,457
     - 12,513
     - 47
     - 17,846.6
     - 0.9%
     - 242
   * - 3
     - 32,748
     - 14,064
     - 63
     - 18,411.8
     - 0.7%
     - 161
   * - 4
     - 35,238
     - 15,615
     - 79
     - 18,989.8
     - 0.7%
     - 128
   * - 5
     - 37,493
     - 17,166
     - 95
     - 19,557.7
     - 0.6%
     - 128
   * - 6
     - 40,147
     - 18,717
     - 111
     - 20,130.1
     - 0.8%
     - 128
   * - 7
     - 42,378
     - 20,268
     - 127
     - 20,702.5
     - 0.7%
     - 128
   * - 8
     - 44,586
     - 21,819
     - 143
     - 21,257.1
     - 1.0%
     - 128

Each context adds about 2,300 cells, most of them the 1,536 flops of its rescale buffer, so no value
in the allowed range reaches 50,000 cells. Values 2 and 3 miss 140 cycles a page, and of the others
8 comes nearest, at 44,586 cells. ``CONTEXTS`` is therefore set to 8. The context number is already
three bits wide on every port, so nothing else changes.

At 8 the area is 21,257.1 um2, of which 12,712.6 um2 are the ten macros and 8,544.5 um2 standard
cells. That is about the 8,500 um2 that the specification's floorplan estimate assumed after scan and
repair, so the outline must be computed again from this synthesis.

Timing at SS
------------

Synthesis's own estimate of the layout met the 937 ps clock at every value, by 27 ps at
8. Its own timing report, with ideal clocks and wires from fan-out before any buffering, gives

.. code-block:: text

   worst slack -22.5491
   total negative slack -76.4189
   Endpoint u_softmax.u_power.base[19]$_DFF_P_/D, slack -22.5491
   Startpoint u_softmax.u_difference.point_shift[7]$_DFF_P_/CLK, rising edge of clk

so the softmax power stage is the path to watch in layout.

The share of SLVT cells stayed at or below 1% at every value, far under the limit of 35%. The 8-context
netlist was proved equal to the RTL by ``make equiv CONTEXTS=8 SYNTH_OUT=build/synth/contexts-8``
(exit 0, registers free, ``control_rule`` off, the ten macros compared at their pins).

Not checked here: hold, which synthesis does not time, and the page time at 8 contexts, which is taken
from the formula; the testbench's workload run measured 128 cycles a page at 4.
