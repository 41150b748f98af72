Rundu-KVB integration notes
===========================

These notes are for the chip team that places ``kvb`` eight times, once in
each attention core. What is seen at the ports and registers is in the
interface document (Rundu-KVB interface), and the reasons behind the sizes are
in the specification (Rundu-KVB specification). Here we collect what the
chip level has to provide or respect.

Block outline and pins
----------------------

The block is a rectangle 1.25 times as tall as it is wide, with its long
edges west and east. The outline is computed by the floorplan stage from the
synthesized netlist at 46% utilization and freezes with the RTL. The current
figures (run place-contexts8) are a die of 204.984 by 256.230 um and a core
of 200.664 by 250.830 um.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pin layers
   * - west
     - AXI4 read master (``axi_``), descriptors (``desc_``)
     - M4 and M6
   * - east
     - K, V and rescale streams, score return (``k_``, ``v_``,
       ``rescale_``, ``score_``)
     - M4 and M6
   * - north
     - APB (``apb_``), scan (``scan_``), ``clk``, ``pclk``, ``rst_n``,
       ``presetn``
     - M5 and M7

``make floorplan`` writes the pin order to ``build/kvb/pin_order.txt``, one
line a pin with its edge, layer and position. The east edge abuts the score
and value engines, so its pins line up with theirs when both blocks take
their order from that file.

Routing over the block
----------------------

Signals inside the block use M1 to M7. M8 and M9 carry power only. Every
fourth M6 and M7 track, counted from the first track of the layer's grid in
the block's DEF, is kept free of wires, pins and straps, so chip-level routes
can cross the block on those tracks. The hand-off LEF must not turn those
tracks into obstructions, or it would block the very routes they are kept
for.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its grid has M1 and M2 rails,
vertical M5 straps, horizontal M8 straps and vertical M9 straps, and the
chip feeds it from above on M9. The static IR-drop limit of the
specification is 2% of 0.63 V (12.6 mV) at SS, 100 C, and it is shared with
the chip's own grid, since the drops add. The block's share is what its
sign-off measures from the M9 pins. Each bank is taken at 4 mW, the state
macro at 1.5 mW and the page-list macro at 1 mW.

Clocks, resets and modes
------------------------

``clk`` runs at 0.937 ns and ``pclk`` at 10 ns, asynchronous to each other.
Both enter at the north edge. Port budgets count from the mean clock arrival
at the block's registers, so the chip's clock tree must deliver ``clk`` to
the block and to the abutting engines with the same insertion delay at that
point, within the skew the chip allows for port paths.

``rst_n`` must be held low for at least two ``clk`` periods and ``presetn``
for at least two ``pclk`` periods. A core reset may be shorter than a
``pclk`` period: an APB access that it cuts still ends, with an error.
``rst_n`` is
also the ARESETn of the AXI interface and must reset the AXI slave and the
score and value engines with the block.

In the scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. There
are 16 chains from ``scan_in[i]`` to ``scan_out[i]``: fifteen on ``clk`` and
one on ``pclk``. The five synchronizer first stages are not on any chain.
``build/kvb/scan_chains.txt`` lists each chain in shift order. The clock gates
are transparent while ``scan_en`` is 1.

Bring-up
--------

After ``rst_n`` rises the block is disabled and ``desc_ready`` is low.
Software programs ``CREDITS`` with the depth of each engine's input buffer
(16 each by default) and ``AXI_ATTR`` if the defaults do not suit, then sets
``CTRL.ENABLE``. The score engine must start a tile's return within 28 cycles
of its last K beat for four or more contexts to keep up with the fill port.
The block is built with eight contexts, so it keeps up to a latency of 156
cycles.

To change a setting during traffic, software clears ``CTRL.ENABLE``, waits
for ``STATUS.IDLE``, writes the setting and sets the bit again. The accepted
pages drain meanwhile. ``STATUS.IDLE`` waits for every credit, so the engines
must return the credits of every beat and row they were sent.

The engines may keep a pass's scores under its context number. The block
takes a context again only after the value engine has returned the credit of
the pass's last V beat, so the engine must return V credits only for beats
that it has used. The error bits of a pass are conclusive on its last beat
(``k_last``, ``v_last``), and an engine judges the pass there.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/kvb/views/``
and ``make check_views`` checks them against the layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kvb.lef``
     - abstract with pins and obstructions. The reserved M6 and M7 tracks and
       a spacing round each pin are left open. Supply pins are on M9 only.
   * - ``kvb_SS.lib``, ``kvb_TT.lib``, ``kvb_FF.lib``
     - timing models, one corner each, written from the SDC without its
       driving cell
   * - ``kvb.sdc``
     - the ``func`` constraints as the block was timed, with the port
       budgets resolved to this layout's clock arrival
   * - ``kvb.v``, ``kvb.spef``, ``kvb.gds``
     - final netlist, parasitics (ASAP7 has one set of extraction rules, so
       one file serves all corners) and layout

The models carry the block's OCV derate on their setup and hold checks but
not on their clock-to-output and clock-tree arcs, so the chip level must put
``set_timing_derate -cell_delay -early 0.95 -late 1.05`` on each ``kvb``
instance. Path exceptions that end at a port (the reset bounds on the
handshake outputs) are not in the models, which are therefore tighter there
than the block.
