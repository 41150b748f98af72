Rundu-KVB integration notes
===========================

``kvb`` is the key-value streaming buffer of one attention core, a flat
ASAP7 block with ten SRAM macros that the chip places eight times. It reads
pages over AXI on its west edge, streams K and V rows to the score and value
engines that abut its east edge, and is set up over APB from the north. These
notes give what the chip level must provide or respect. What is seen at the
ports and registers is in the interface document (Rundu-KVB interface), and
the reasons behind the sizes are in the specification (Rundu-KVB
specification).

Each measured figure names the run whose layout it was taken from. The
clock and reset figures here are those of run signoff-10, release 1.1's
layout with two functional ECOs (see the README), and the IR figures those
of run signoff-8, which signoff-10 gave again. ``make handoff`` prints every
such figure from the reports of the run that it is given, so that they can
be compared with these notes (see Deliverables below). The section Speed
grade kvb9600 gives the figures of the second grade, from its own layout and
run.

Changes since release 1.1
-------------------------

Release 1.1 is commit 7b7a42e, on the layout of run signoff-6. Since then the
block handles one more case at the score port, and its layout was made by a
functional ECO of the release's routed layout rather than placed and routed
afresh.

No port changed. A score return whose ``t`` is NaN or plus infinity, or whose
``s`` is NaN, was outside the contract in release 1.1, and a NaN could then
enter the row's state. It is now applied as a fully masked return, by rule 1
of the online-softmax update on a page with ``first_page`` = 1 and by rule 3
otherwise, and its rescale row leaves in its place in return order
(Rundu-KVB interface, section Online-softmax update, rule 0). Two registers
show the change:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - access
     - reset
     - change
   * - 0x004
     - ``STATUS``
     - 3 ``SCORE_VALUE``
     - W1C
     - 0
     - new sticky bit, set by a return that rule 0 applies and cleared by
       writing 1
   * - 0x018
     - ``CONFIG``
     - 15:8 ``VERSION``
     - RO
     - 2
     - reads 2 (1 in release 1.1)

Software that must run on both versions can read ``CONFIG.VERSION`` before
it relies on ``STATUS.SCORE_VALUE``. The whole register map is in section
Registers (APB, north) of the interface document (Rundu-KVB interface).

The seven ``clk`` handshake outputs and ``apb_ready`` are also held low by
their domain's synchronized reset, so that after a reset that only two edges
sample they stay low until the logic behind them has been cleared (section
Resets). In release 1.1 they followed the pin alone.

Nothing moved outside the patch and the spare cells. The ECO starts from the
routed database of release 1.1, adds the spare cells (section Spare cells
below) in rows that held only fillers, and replaces the fan-in cones of the
registers whose next state changed and of the handshake outputs. The new cells are placed in free sites,
and the old cones' gates that no longer drive anything are removed. The
placement, clock tree, pins, pin order and outline are those of release 1.1.
Sign-off's frozen check compares them with the release's DEF, and its only
exceptions are the removed gates, the new flop and the spare flops. The one
new flop, ``u_regs.status[3]``, hangs on an existing leaf of the ``clk`` tree
and joins scan chain 2 (section Scan).

The chip's floorplan and routing over the block therefore stay as they are
for release 1.1. Every hand-off view (abstract, timing models, parasitics,
SDC, netlist, GDS, pin order and chain file) is rebuilt from the ECO layout,
and the chip must take them as one set, since the netlist, the parasitics and
the chain file are no longer those of release 1.1.

Outline
-------

The outline was computed by the floorplan at 46% utilization with an aspect
of 1.25 and was frozen with the RTL. It does not change with later layouts.

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 205.200
     - 256.500
     - 52,634
   * - core
     - 200.880
     - 251.100
     - 50,441

The core sits 2.160 um inside the die on the west and east edges and 2.700 um
on the north and south edges. The south edge has no pins.

Pins and pin order
------------------

Every signal pin lies on the die edge beside the logic that uses it, with a
depth of 0.240 um, and none sits on a reserved track.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``axi_``, ``desc_``
     - 397
     - M4 and M6, alternating
   * - east
     - ``k_``, ``v_``, ``rescale_``, ``score_``
     - 1,250
     - M4 and M6, alternating
   * - north
     - ``apb_``, ``scan_``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 118
     - M5 and M7, alternating

The pin order is committed as ``doc/kvb_pins.csv``. It has one row for each
signal pin with its edge, its index along that edge, its name, direction and
layer, the position of its centre along the edge and its width. Positions
count in um from the south-west corner of the die, so west and east pins are
ordered from south to north and north pins from west to east. For example,
the row ``east,728,k_valid,OUTPUT,M6,108.624,0.032`` places ``k_valid`` on
M6 with its centre 108.624 um above the south edge. The file's first line
names the make target and the layout it was written from.

The score and value engines abut the east edge and take their pin order from
this file, so that their pins line up with ours without a channel. ``make
check_pin_order`` compares the file with the pins of the routed layout and
fails on any pin that is missing, extra, moved or out of order.

Clocks
------

``clk`` (0.937 ns) and ``pclk`` (10 ns) are asynchronous to each other and
enter on the north edge near its middle, ``clk`` on M7 at x = 102.544 um and
``pclk`` on M7 at x = 101.584 um. Each has its own tree inside the block,
built from the pin.

.. list-table:: Clock arrival at the block's registers and macros
   :header-rows: 1

   * - clock
     - corner
     - mean late arrival (ps)
     - earliest early to latest late (ps)
     - skew (ps)
     - arrival for the port budgets (ps)
   * - ``clk``
     - SS
     - 267.3
     - 177.3 to 284.3
     - 90.2
     - 254.6
   * - ``clk``
     - FF
     - 161.8
     - 106.3 to 176.4
     - 59.6
     - 158.7
   * - ``pclk``
     - SS
     - 71.8
     - 59.4 to 72.5
     - 5.0
     - 67.2
   * - ``pclk``
     - FF
     - 40.9
     - 34.1 to 41.5
     - 3.2
     - 39.2

The first four columns are the project's clock-skew check on the layout of
run signoff-10, with extracted parasitics and the constraints' OCV derates.
Each sink's arrival is taken late and early, and the skew is the largest
late arrival at one sink less the early arrival at another, less the
pessimism of the clock path that they share. The earliest ``clk`` sinks are
the bank macros, which are clocked ahead of their registers on purpose, for
the hold of their inputs. In ``kvb`` they take the skew to 90.2 ps at SS,
over the specification's 80 ps, and this is listed as a miss. The last
column is the mean arrival that sign-off computed in the same run and
counts the port budgets from, timed with the constraints' outside driver at
the clock pin.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip's tree must therefore reach the block's ``clk``
pin one mean insertion delay before it reaches the registers of the abutting
engines, or the engines must absorb the difference in their own budgets. In
the hand-off SDC each budget is tied to one register's clock pin
(``-reference_pin``), whose arrival stands for that mean.

Port budgets and loads
----------------------

In ``func`` the outside world may use the share of the clock period below,
and the block keeps to the rest. The outside driver is a
``BUFx2_ASAP7_75t_L`` at every input, and each output drives the load given.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - input delay, max (ps)
     - output delay, max (ps)
     - load (fF)
   * - west
     - ``axi_``
     - 375 of ``clk``
     - 420 of ``clk``
     - 8
   * - west
     - ``desc_``
     - 470 of ``clk``
     - 420 of ``clk``
     - 8
   * - east
     - ``k_``, ``v_``, ``rescale_``, ``score_``
     - 375 of ``clk``
     - 330 of ``clk``
     - 4
   * - north
     - ``apb_``
     - 4,000 of ``pclk``
     - 4,000 of ``pclk``
     - 8
   * - north
     - ``scan_``
     - 4,000 of ``clk`` and of ``pclk``
     - 4,000 of ``clk`` and of ``pclk``
     - 8

The scan ports are timed against both clocks because the layout picks which
chain holds the ``pclk`` flops. In ``func`` they are held constant by
``scan_en`` = 0. ``rst_n`` and ``presetn`` are asynchronous and have an input
delay of 0 against the edge of their own clock at its source, with no tree
latency. In place of a setup check every path from them is bounded: into the
reset synchronizers to one ``clk`` period, and to the handshake outputs to one
period of their clock less the output budget and the 30 ps uncertainty, the
same as a port budget (Rundu-KVB specification, section Reset bounds).

Every minimum delay is 0, and hold is met at SS and FF with 8 ps of
uncertainty. Every output comes straight from a register placed at its edge
and every input goes straight into one. The exceptions are the seven
handshake outputs, which also pass an AND with ``rst_n`` (``apb_ready`` with
``presetn``), and a few ready and valid inputs that feed a little logic
before their register.

In ``shift`` both clocks run at 10 ns and every port is held to 4,000 ps of
its clock, with 8 fF on every output.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are
asynchronous at the pin, and each passes a two-flop synchronizer before use,
so the block's state follows two or three edges after the pin. ``rst_n`` must
be held low for at least two ``clk`` periods and ``presetn`` for at least two
``pclk`` periods. The chip must also reset the AXI slave and the score and
value engines with ``rst_n``, since it is the ARESETn of the AXI interface.

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1

   * - reset
     - at the ports
     - what keeps running
   * - ``rst_n`` low
     - ``axi_arvalid``, ``axi_rready``, ``desc_ready``, ``score_ready``,
       ``k_valid``, ``v_valid`` and ``rescale_valid`` are low in every cycle
       in which the pin is low, and stay low until the core's synchronized
       reset has released the logic behind them. Reads outstanding on AXI are forgotten, and
       R beats that still come are dropped. An APB access to any register
       but ``APB_STATUS`` ends after one wait state with ``apb_slverr`` = 1.
       After the release ``desc_ready`` stays low until software sets
       ``CTRL.ENABLE``.
     - The APB slave. ``apb_ready`` keeps working.
   * - ``presetn`` low
     - ``apb_ready`` is low in every cycle in which the pin is low, and
       until the APB slave's synchronized reset has released it.
     - The core, its registers and all AXI and stream traffic.

The handshake outputs are ANDed with both the reset pin and the synchronized
reset of their domain. The pin takes them low in the cycle in which the reset
asserts, and the synchronized reset keeps them low after a short reset until
the registers behind them have been cleared. After a reset that exactly two
edges sample, the outputs are low at the first three edges after the pin
rises. The path from the pin runs through logic, not through a register, and
is bounded in the block to one ``clk`` period less the
output budget and the setup uncertainty (one ``pclk`` period for
``apb_ready``), so that a reset asserted a full cycle before the peer's edge
is seen by the peer at that edge. The bound charges the tree latency to
neither end, because the peer's clock reaches it through the chip's tree as
ours does. The chip's reset must therefore assert against the same clock
edges that the block and its peers see, and reach ``rst_n`` no later than
128.2 ps (``kvb``) or 146.7 ps (``kvb9600``) after the edge of ``clk`` at
its source, and ``presetn`` no later than 5.7 ns after that of ``pclk``.
Those are the bounds' slacks at SS on the parasitics of runs signoff-10 and
kvb9600-signoff-3 (Rundu-KVB specification, section Reset bounds). The
complete list of outcomes, including APB accesses cut by a short core reset,
is in the interface document (Rundu-KVB interface, section Clocks and
resets).

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.63 V (SS). Standard cells take
them from M1 and M2 rails, which narrow vertical M5 straps join to the main
grid of horizontal M8 and vertical M9 straps. The M9 straps are the block's
only supply pins, and the chip grid connects to them. Each runs the core's
full height, so the chip can drop its connections anywhere along it.

.. list-table:: Main straps
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - first centre, VDD (um)
     - first centre, VSS (um)
     - count
     - pins
   * - M8
     - horizontal
     - 1.56
     - 5.12
     - y = 5.264
     - y = 7.824
     - 49 each
     - no
   * - M9
     - vertical
     - 1.6
     - 10.24
     - x = 4.720
     - x = 9.840
     - 20 VDD, 19 VSS
     - yes

The specification limits the static IR drop to 2% of 0.63 V (12.6 mV) on each
rail at SS and 100 C. The block's drop was computed by sign-off with an ideal
supply held at every M9 pin, with each bank at 4 mW, the state macro at
1.5 mW, the page list at 1 mW and the cells at the workload's activity
(96.5 mW in all).

.. list-table:: Static IR drop at SS, ideal supply at the M9 pins
   :header-rows: 1

   * - rail
     - drop (%)
     - drop (mV)
   * - ``VDD``
     - 1.15
     - 7.23
   * - ``VSS``
     - 1.13
     - 7.09

These are from run signoff-8. The chip grid's own drop, from its bumps down
to our M9 pins, adds to the figures above, so the chip must budget for both.
For example, if the chip allows 3% from its bumps to the cells, a block drop
of 1.2% leaves 1.8% for the chip grid down to our M9 pins. Current density is
not judged by sign-off.

Routing over the block
----------------------

Signals inside the block use M1 to M7, and M8 and M9 carry power only. Every
fourth track of M6 and of M7, counted from the first track of the layer's grid
in the block's DEF, is kept free of wires, pins and straps, so that chip
routes can cross the block on them.

.. list-table:: Reserved tracks
   :header-rows: 1

   * - layer
     - direction
     - track pitch (um)
     - reserved centres (um)
     - reserved tracks
   * - M6
     - horizontal
     - 0.064
     - y = 0.016 + 0.256 k
     - 1,002 of 4,008
   * - M7
     - vertical
     - 0.064
     - x = 0.016 + 0.256 k
     - 802 of 3,206

The hand-off LEF leaves each reserved track open by 48 nm on either side of
its centre, which is half a minimum-width wire and one spacing, so a chip
route of minimum width on the track meets the spacing rules. A wider chip
wire on these tracks does not fit.

Scan
----

The block has full scan in 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` = 1 selects the shift mode, in which every flop on a chain takes
its scan input and every clock gate passes the clock. Both clocks shift at
10 ns. No chain mixes clocks, and the five first stages of the reset and
handshake synchronizers are on no chain.

.. list-table:: Chains of release 1.1 with the functional ECO
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - all but chains 2 and 7
     - ``clk``
     - 1,453
   * - 2
     - ``clk``
     - 1,454
   * - 7
     - ``pclk``
     - 74

The chains are those of release 1.1 (run signoff-6) with one flop more. The
ECO's new flop ``u_regs.status[3]``, an ``SDFHx1`` at (85.212, 227.070) um
on the clock leaf ``clknet_leaf_93_clk``, sits at position 1337 of chain 2,
right after ``u_regs.status[2]``. The spare flops are on no chain.

ASAP7's scan flop drives only an inverted output, so a chain may invert the
data it shifts. The chain file lists each chain in shift order with its
clock, length and the polarity of every flop and of the chain's output. The
clock-tree stage wrote it for release 1.1, and the ECO's patch stage writes
it again with the new flop in place. Because the new flop inverts, the output
of chain 2 is no longer inverted as it was in release 1.1, so scan patterns
made for release 1.1 must be generated again from the new file. It is handed
off as ``scan_chains.txt``. In ``func`` ``scan_en`` must be held at 0, and
each ``scan_out`` is then 0.

Spare cells
-----------

The layout holds 53 clusters of spare cells, so that a later fix can be made
in metal alone. The committed list ``flow/spares.csv`` gives every spare's
name, cell, lower-left corner in um, orientation, floorplan region and
cluster (``c00`` to ``c52``). Every cluster holds the same 15 cells, named
``spare_<cluster>_<kind>``:

.. list-table::
   :header-rows: 1

   * - cell (``_ASAP7_75t_L``)
     - kinds
     - use
   * - ``SDFHx1``
     - ``dff0``, ``dff1``
     - scan flop, inverted output only
   * - ``INVx1``
     - ``inv0``, ``inv1``
     - inverter, or the select inverter of a mux
   * - ``BUFx2``
     - ``buf``
     - delay or a split load
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - ``nand2``, ``nor2``, ``and2``, ``or2``
     - gating and enables
   * - ``AOI21x1``, ``OAI21x1``
     - ``aoi21``, ``oai21``
     - a term added to a condition
   * - ``AO22x1``
     - ``ao22``
     - a mux, with the select on A2 and its inverse on B2. The kit has no
       MUX2 cell
   * - ``XOR2x2``
     - ``xor``
     - parity and compares
   * - ``TIELOx1``
     - ``tie0``, ``tie1``
     - tie cells, not spares. ``tie0`` holds the flops' inputs and ``tie1``
       the gates' inputs

Every input of a spare is tied low, on the net ``spare_<cluster>_tie0_net``
or ``spare_<cluster>_tie1_net``, and every output is open. A spare flop's
clock pin is tied low too. The spares are FIXED and dont_touch. Clusters are
placed so that every logic cell lies within 40 um (Manhattan) of the centre
of one. In run spare-cells the largest such distance was 39.73 um and the
mean 11.48 um (Rundu-KVB specification, section Spare cells).

To use a spare, clear dont_touch on it and on the tie net in the database,
since the database refuses new connections to a dont_touch cell. Then cut
each input that the fix needs from the tie net, connect it to its signal and
connect the output. Inputs that the fix does not use stay on the tie net. A
spare flop's clock pin goes to the nearest leaf of the ``clk`` tree, and its
SE and SI stay tied, so it shifts only if the fix also stitches it into a
chain. ``make check-spares`` fails on a spare that is connected, moved or
missing, so the cells that a fix uses must also come off the list.

Speed grade kvb9600
-------------------

``kvb9600`` is the same block for a 9,600 MT/s channel, with ``clk`` at
0.833 ns (1.2 GHz). It takes the same slot in the chip and is built from the
same RTL, so it is a drop-in replacement for ``kvb`` at the faster clock.

.. list-table::
   :header-rows: 1

   * - item
     - ``kvb9600`` against ``kvb``
   * - outline, die and core
     - the same (die 205.200 x 256.500 um)
   * - pins and pin order
     - the same, checked against ``doc/kvb_pins.csv`` by ``make GRADE=kvb9600
       check_pin_order``
   * - function, registers, reset behaviour
     - the same. ``CONFIG.VERSION`` reads 2 in both, so software cannot tell
       the grades apart.
   * - port budgets
     - the same in picoseconds (table above), so each port path has 104 ps
       less inside the block
   * - ``pclk``, ``shift``
     - the same, 10 ns
   * - scan
     - 16 chains, one of them the 74 ``pclk`` flops, in the order of this
       layout's chain file
   * - supply straps and pins
     - the same grid and M9 pins
   * - reserved M6 and M7 tracks
     - the same, left open in the abstract
   * - cell placement, clock tree, routing
     - its own layout, so the hand-off views and the chain file are those of
       ``kvb9600``

.. list-table:: Clock arrival at the registers and macros of ``kvb9600``
   :header-rows: 1

   * - clock
     - corner
     - mean late arrival (ps)
     - earliest early to latest late (ps)
     - skew (ps)
     - arrival for the port budgets (ps)
   * - ``clk``
     - SS
     - 276.1
     - 211.2 to 292.4
     - 68.6
     - 263.7
   * - ``clk``
     - FF
     - 166.9
     - 128.1 to 182.2
     - 46.7
     - 164.3
   * - ``pclk``
     - SS
     - 70.1
     - 57.7 to 70.5
     - 5.6
     - 65.6
   * - ``pclk``
     - FF
     - 39.9
     - 33.1 to 40.2
     - 3.4
     - 38.4

The macros' power for IR scales with the clock: 4.5 mW for each bank, 1.69 mW
for the state macro and 1.13 mW for the page list. With the cells at the
workload's activity the block draws 105.6 mW at SS (96.5 mW for ``kvb``),
75.8 mW of it in the macros. Some 36,000 of its cells are of regular
threshold, where setup allowed, and 491 of super-low threshold.

.. list-table:: Static IR drop of ``kvb9600`` at SS, ideal supply at the M9 pins
   :header-rows: 1

   * - rail
     - drop (%)
     - drop (mV)
   * - ``VDD``
     - 1.29
     - 8.12
   * - ``VSS``
     - 1.26
     - 7.97

These figures are from run kvb9600-signoff-3 (runs/kvb9600-signoff-3.rst).
The hand-off views of ``kvb9600`` come from ``make GRADE=kvb9600 views`` and
land in ``build/kvb9600/views/``, and its deliverables from ``make
GRADE=kvb9600 handoff`` in ``build/kvb9600/handoff/``. Their file names are
those of ``kvb``, since the top module is ``kvb`` in both, so the chip must
keep the two sets apart by folder.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/kvb/views/``
and ``make check_views`` checks them against the layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kvb.lef``
     - abstract with pins and obstructions, leaving open the reserved M6 and
       M7 tracks and one spacing round each pin. Supply pins are on M9.
   * - ``kvb_SS.lib``, ``kvb_TT.lib``, ``kvb_FF.lib``
     - timing models of ``func``, one corner each, each written in a session
       of its own from the SDC without its driving cell
   * - ``kvb_SS.spef``, ``kvb_TT.spef``, ``kvb_FF.spef``
     - parasitics, one file a corner
   * - ``kvb_func.sdc``, ``kvb_shift.sdc``
     - the constraints of each mode as the block was timed at SS, with the
       port budgets resolved to this layout's clock arrival
   * - ``kvb_pins.csv``
     - the pin order, as committed in ``doc/kvb_pins.csv``
   * - ``kvb.v``, ``kvb.gds``
     - final netlist without fill and tap cells, and layout

ASAP7 has a single set of extraction rules, with no maximum or minimum RC
variant. The three SPEF files are therefore the same extraction, with the
kit's via resistances, under the names of the corners that use it. Sign-off
times its slow, typical and fast corners with that one extraction too.

The models carry the block's OCV derate on their setup and hold checks but
not on their clock-to-output and clock-tree arcs, so the chip level must put
``set_timing_derate -cell_delay -early 0.95 -late 1.05`` on each ``kvb``
instance. Path exceptions that end at a port (the reset bounds on the
handshake outputs) are not in the models, which are therefore tighter there
than the block.

The macros have typical timing views only. Inside the block their delays and
checks carry a 10% derate, and every path through a macro is an estimate at
SS and FF, in the block's sign-off and in these models alike.

Bring-up
--------

After ``rst_n`` rises the block is disabled and ``desc_ready`` is low.
Software programs ``CREDITS`` with the depth of each engine's input buffer
(16 each by default) and ``AXI_ATTR`` if the defaults do not suit, then sets
``CTRL.ENABLE``. With ``RESCALE`` below 16 the value engine must return each
rescale credit without waiting for the pass's V beats. The block is built
with eight contexts and keeps up with the fill port while the score engine's
latency from a tile's last K beat to its first return, added to the value
engine's latency from a V beat to its credit, is at most 150 cycles.

To change a setting during traffic, software clears ``CTRL.ENABLE``, waits
for ``STATUS.IDLE``, writes the setting and sets the bit again. The accepted
pages drain meanwhile. ``STATUS.IDLE`` waits for every credit, so the engines
must return the credits of every beat and row they were sent.

The engines may keep a pass's scores under its context number. The block
takes a context again only after the value engine has returned the credit of
the pass's last V beat, so the engine must return V credits only for beats
that it has used. The error bits of a pass are conclusive on its last beat
(``k_last``, ``v_last``), and an engine judges the pass there.

Deliverables
------------

``make handoff HANDOFF_RUN=NAME`` collects what the chip team receives into
``build/kvb/handoff/``, with an index that names the source and checksum of
each file. The timing, IR, DRC and LVS reports come from the whole sign-off
run (``make signoff``), and the reports of the three manufacturability rules
and the clock skew from the project's own checks on the same layout. The
folder also holds these notes with the run's figures filled in. The target
fails if a file or report is missing, if the sign-off verdict is not a pass,
or if sign-off judged another DEF or GDS than the one handed off.

What is not signed off
----------------------

Sign-off judges the block alone. The following are checked only by the
project's own checks, or not at all.

* The hand-off views. The LEF, the models and the pin order are held to the
  layout by ``make check_views`` and ``make check_pin_order``. The SPEF files
  are read back only by the check of the models, and the SDC files are not
  checked further.
* Timing across the block's edge. No flat timing of the chip with the block
  inside has been run, and the models leave out the port exceptions named
  above.
* The IR drop of the chip grid and the current density in the block's
  straps.
* The spare cells' places, ties and open outputs, which only ``make
  check-spares`` holds to their list.
* The macros' timing at SS and FF, which is estimated from their typical
  views.
* The detailed router's own check reports spacing markers between the
  ``VDD`` and ``VSS`` straps on M8, which stand 0.96 um apart where its rule
  for wide wires asks 1.0 um. The sign-off DRC deck does not flag them.
