kvb9600: where the area and power go, and their recovery
========================================================

Release 2.0 signs off ``kvb9600``, but its placement is at 47.04% against
the utilization check's band of 46 +/- 1 points, 4,608 of its 57,095 cells
are hold buffers (8.1%), and it draws 108.4 mW at SS. This record first
takes the layout of release 2.0 apart (final DEF 3eeb1d6736de, commit
900a07f, the ``kvb9600`` half of run release-2.0) and then follows the
changes that its findings led to. ``kvb`` is untouched: every change is a
setting of the grade ``kvb9600`` in flow/settings.tcl or flow/route.mk, and
``kvb``'s build still ends at the final DEF 7adbd010fa1c.

The tables of this section are written by the scripts named in each title,
on the database, SPEF and sign-off outputs of release 2.0.

Power at SS
-----------

``make GRADE=kvb9600 power_split`` (flow/power_split.tcl) times the final
layout at SS with its SPEF and gives every pin the activity that the
sign-off command's workload run measured (``activity/activity.tcl`` of the
sign-off run). The registers' clock pins are split from the registers by
timing the registers again with all their other pins still. The table adds
up to 68.9 mW, 0.6% under the command's own 69.6 mW for the same parts
(``power/instances.tsv``), which also counts the macros' output pins. The
command adds the specification's fixed macro powers, 38.8 mW (4.5 mW for
each bank, 1.69 for the state macro, 1.13 for the page list), to give
108.4 mW.

.. list-table::
   :header-rows: 1

   * - part
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - macros, Liberty
     - 35.64
     - 0.00
     - 1.29
     - 36.93
   * - macros, fixed by the specification
     -
     -
     -
     - 38.82
   * - clock network: buffers, gates and register clock pins
     - 11.16
     - 3.30
     - 0.13
     - 14.59
   * - of which register clock pins
     - 8.80
     - 0.00
     - 0.00
     - 8.80
   * - registers, other pins
     - 5.26
     - 2.08
     - 0.58
     - 7.92
   * - combinational logic and repair buffers
     - 1.92
     - 6.53
     - 0.29
     - 8.74
   * - hold buffers
     - 0.33
     - 0.38
     - 0.01
     - 0.72
   * - spare cells and ties
     - 0.00
     - 0.00
     - 0.01
     - 0.01

The macros take 75.8 mW, 70% of the total, and none of it moves with the
layout. The banks' Liberty charges 1.35 pJ on each edge of their clock pin,
and the banks are clocked every cycle, since the RTL gates no bank clock.
The registers' clock pins take another 8.8 mW: 21,577 scan flops, of which
the crossbar's 3,072 stream registers and the fill path run ungated. The
hold buffers take 0.7 mW and leakage 2.3 mW in all. A cut of 5.4 mW (to
103.0 mW) is therefore 17% of the 32.6 mW that the layout can touch at all,
and more than the clock network's buffers, the hold buffers and all the
leakage of the cells together.

Placement repair
----------------

``make GRADE=kvb9600 repair_buffers`` (flow/repair_buffers.tcl) on the
placed database. Its log attributes all 4,386 buffers of timing-driven
placement to the repair_design passes inside placement (488.9 um2 of area,
``GPL-0107``), that is, to slew, capacitance, fan-out and wire length.
Placement's setup repair added none. Each tree of buffers is classed by the
loads of the net that it serves.

.. list-table::
   :header-rows: 1

   * - net served
     - buffers
     - nets
     - area (um2)
   * - fan-out of 32 or more
     - 2,897
     - 283
     - 358.9
   * - fan-out of 9 to 31
     - 137
     - 103
     - 9.5
   * - fan-out under 9, loads over 60 um apart
     - 663
     - 436
     - 71.5
   * - fan-out under 9, loads within 60 um
     - 809
     - 600
     - 47.4

One tree stands out: ``scan_en`` carries 775 buffers and 158.7 um2, a third
of the repair area, made mostly of BUFx12f. The scan enable is held at 0 in
the functional mode and shifts at 10 ns, so it needs only the slew and
load limits, and the clock-tree stage later rebuilt the same tree in 92 um2.
The next largest trees, the crossbar's pair select (51 buffers for 1,118
loads) and the reset fan-out (29 for 429), are 5 um2 or less each.

Cell area at placement, by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - registers (scan flops)
     - 21,875
     - 7,978.6
   * - logic
     - 13,234
     - 1,741.7
   * - buffers and inverters of synthesis
     - 9,535
     - 432.6
   * - buffers of timing-driven placement
     - 4,386
     - 478.2
   * - buffers of detailed placement
     - 120
     - 9.1
   * - clock gates
     - 143
     - 39.6
   * - ties
     - 261
     - 11.4
   * - macros
     - 10
     - 13,034.0

Hold paths
----------

``make GRADE=kvb9600 hold_paths HOLD_SLACK_MARGIN=0.0094`` (flow/hold_paths.tcl
and flow/hold_table.py) times, in each mode and corner in a session of its
own, the worst hold path through every pin that a chain of hold buffers
pads, and takes for each pin the scene where its slack without the chain is
least. The columns are medians over the pins of a kind, in ps: the launch
clock at the start register's clock pin (0 for an input port), the capture
clock with its late derate, the library hold time, the clock reconvergence
credit, the data path from the launch clock including the chain, the chain's
own delay, and the slack that the pin would have without its chain. The
last three columns count the pins by that slack: short (under 0), inside the
repair margin of 9.4 ps, and spare (the margin or more).

.. list-table::
   :header-rows: 1

   * - kind
     - pins
     - launch
     - capture
     - hold
     - CRPR
     - data
     - chain
     - without
     - short
     - in margin
     - spare
   * - macro input
     - 2,021
     - 142.4
     - 147.3
     - 50.0
     - -12.9
     - 93.4
     - 51.6
     - -7.3
     - 1,702
     - 319
     - 0
   * - flop data input
     - 1,532
     - 143.5
     - 172.8
     - 5.0
     - -9.4
     - 75.6
     - 35.1
     - +10.0
     - 399
     - 311
     - 822
   * - scan link
     - 427
     - 144.9
     - 170.9
     - 5.9
     - -20.5
     - 67.0
     - 36.3
     - +12.4
     - 20
     - 45
     - 362
   * - other
     - 43
     - 147.0
     - 174.7
     - 4.9
     - -9.4
     - 78.7
     - 32.2
     - +15.3
     - 1
     - 3
     - 39

Macro inputs, all at FF. Of the 2,021 padded pins, 1,876 are the write
data of the banks, launched by ``u_xbar.g_write[].data``. Such a register
behind its bank's clock gate sees its clock at 142.4 ps with the early
derate, and its QN, inverter and wire reach the bank pin about 42 ps later.
The bank asks 50 ps of hold and the uncertainty 8 ps more, from its own
clock at 147.3 ps with the late derate, less 12.9 ps of common path. That
leaves the pin about 7 ps short, and one HB4xp67 (36 ps at FF) mends it.
Two things set the 5 ps by which the bank's clock is late: the macro's
clock comes through two buffers from the tree net two levels above the
leaf, about as deep as the gated registers' leaf behind their clock gate,
and the shared feed buffer drives the long wires to two or three macros at
once, which made it the slowest stage of their clock. The derate adds some
6 ps over the two branches below their common point. A register drives a
single bank pin, so no hold delay can be shared on a fan-out there.

Flop data inputs and scan links. Half of the flop data pins and most scan
links keep the margin without their chain on the routed wires: 822 of
1,532 and 362 of 427. Their buffers were put in at the tree stage on
placement parasitics and at global route, and the routed wires later gave
those paths the delay themselves. The short ones are the input ports
(``axi_rdata``, ``score_data`` and ``desc_data``, 392 pins at FF or SS),
whose budgets count from the registers' mean clock arrival while their
capture registers sit late in the tree. Only 84 flop pins share a chain's
driver with another padded pin, so here too the delay sits where it must.

Changes
-------

Each candidate was built from the floorplan in a folder of its own, at four
threads, or in the working build at the flow's eight, and judged at the tree
stage and at global route before it was routed. Hold buffers are counted on
the final database (``make hold_buffers``), the others where the table says.

.. list-table::
   :header-rows: 1

   * - candidate
     - change
     - result
     - kept
   * - P1
     - placement repair recovers area on paths with more than 40 ps of
       setup slack (``repair_timing -recover_power``)
     - no change: the repair found nothing to give back and took itself
       back
     - no
   * - P2
     - timing-driven placement spends slack beyond its target on area
       (``set_opt_config -spend_slack 1``)
     - 2 um2 less at placement, 47.04%
     - no
   * - P3
     - the scan enable's tree is sized down to BUFx2 before detailed
       placement's repair_design, which grows it again where a limit asks
     - 406 buffers sized down and 76 um2 less: 46.89%, setup at placement
       unchanged (+25.6 ps), no congested cell at global route
     - yes
   * - H1
     - each macro clocked from one tree level higher, with up to three
       delay buffers behind a shared feed to trim its arrival
     - the shared feed drove 66 fF and the macros moved -8 to +6 ps at FF;
       hold buffers at the tree stage rose from 2,720 to 3,568
     - no
   * - H2
     - no feed buffer: each macro buffer hangs on its source net
     - macros 20 ps earlier at SS and 1,969 hold buffers at the tree stage,
       but the long wires on the source nets made the registers below them
       up to 30 ps later, and the skew estimate rose to 100 ps
     - no
   * - H3
     - a feed buffer of its own for each macro on the same source net
     - banks 0, 1, 5 and 6 up to 21 ps earlier at SS and 12 ps at FF, skew
       estimate 59 ps, 2,661 hold buffers at the tree stage
     - yes
   * - H4
     - hold margin of 4.7 ps on paths from registers, 9.4 ps kept on paths
       from input ports, as the run record Hold buffers at their cause
       measured the flow against sign-off (section Hold margin)
     - with H3, on the placement of release 2.0: 2,695 hold buffers at the
       tree stage against 3,226
     - yes
   * - H5
     - the ECO stage takes out each hold buffer whose worst path keeps, in
       every scene, the margin and 5 ps more without the buffer's own delay,
       routes the merged nets, and repairs only what then misses a margin
     - with P3, H3 and H4 (candidate C1): 835 out, 2,861 hold buffers
       (5.2%); at 3 ps, 1,048 out and 2,648 (4.9%). On the final placement
       the same rule at 3 ps left a bank pin at +1.95 ps after routing, and
       the repair round that followed ended at 3,867 (6.9%)
     - changed to H5b
   * - H5b
     - H5, with the buffer judged without both its wires as well, since the
       router may take the merged net straight, and 1 ps over the margins
     - 1,606 out with no repair round after it
     - yes
   * - H6
     - the latest macros (bank 7, page list, state macro) one tree level
       higher, each through a feed of its own, where the skew estimate
       allows
     - 2 congested cells at (64 to 67, 53.6) um in the west channel, on the
       path of bank 7's new clock wire from its feed at (74.7, 94.0) um
     - no
   * - V1
     - in the ECO stage, cells with 30 ps of setup slack in every scene take
       their regular-threshold twins, in batches of 2,000 from the most
       slack down, while setup at SS stays at 22 ps
     - on C1: 38,000 of 50,913 cells swapped, 2.1 mW less in the own
       estimate (registers 1.6, logic 0.4)
     - yes
   * - V2
     - V1 at the tree stage too, before hold repair, while setup stays at
       35 ps there
     - 20,000 cells swapped and 2,726 hold buffers put in at the tree stage
       (3,550 without), setup +29.5 ps at global route, but one congested
       cell at (66.1, 54.2) um, at the seam of the west V banks
     - no
   * - V3
     - only the registers, inverters and buffers that launch into the
       macros, at the tree stage
     - 2,288 cells swapped, but the bank pins came out only 1.6 ps less
       short at FF (the regular-threshold flop is some 5 ps slower there)
     - no
   * - P4
     - the cap past the widened lane of the west lower V bank reaches 4 um
       above the bank, over the seam where V2's and H6's congested cells
       sat
     - with V2: one congested cell at (61.0, 54.7) um, in the lane itself,
       and setup +11.5 ps at global route
     - no
   * - V1b
     - V1 before H5b in the ECO stage, so that the buffers which the slower
       cells make spare come out too
     - 2,034 out instead of 1,606, no repair round: 2,322 hold buffers
     - yes

H1 and H6 failed for the same reason: one tree level is some 40 ps at SS,
about twice what the skew target leaves the macros, and a long clock wire
from an upper level either loads the tree or crowds a channel. H3 gets part
of the way without moving anything: a shared feed drove two or three long
wires, and a feed of its own for each macro cut the slowest stage of the
macro clock.

With H4 the register paths into the banks need 4.7 ps of margin, not 9.4.
The flow's hold slack was within 4.65 ps of sign-off's on every register
path of the three layouts that the earlier record compared, and the port
paths, where it differed by up to 9.37 ps, keep their 9.4 ps: a second
repair pass cuts the register paths out of the hold check, and the
constraints are read again after it, since taking the cut back also takes
the constraints' own hold exceptions of the crossings.

H5b deals with the pads that the routed wires made spare. A buffer comes
out only if every scene keeps the margin and 1 ps more on its worst path
when the buffer and both its wires are taken off that path, judged one
buffer at a time on the timing without those taken before. Judged on the
buffer's own delay alone (H5), the merged nets came out shorter than the
detour through the buffer had been, and a path lost up to 6 ps more than
foreseen.

V1 swaps cell masters of the same footprint and pins, so the placement and
wires stay as they are. Clock buffers, clock gates, spare cells and macros
keep their cells. The regular-threshold Liberty is read for ``kvb9600`` in
every stage, with its cells barred from every repair. Reading it changed
timing-driven placement's choices: the placement buffers of the final
layout take 409 um2 (478 in release 2.0), the scan enable's tree came out
at 117.8 um2 with only 7 BUFx12f left for P3 to size down, and the
placement is at 46.90%.

Result
------

The layout of ``make GRADE=kvb9600 route`` at commit 4b0f8de, built at the
flow's eight threads, has P3, H3, H4, V1b and H5b (final DEF 0614c42531b0).
Its ECO stage swapped 36,000 of 53,566 cells with 30 ps of setup slack and
then took out 2,034 spare hold buffers, with no repair round after. Run
kvb9600-signoff-2 signed it off (runs/kvb9600-signoff-2.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1 layout
   * - utilization at placement
     - within 46 +/- 1 points
     - 47.04% (miss)
     - 46.90%
   * - hold buffers at the final layout
     - under 5% of cells
     - 4,608 (8.1%)
     - 2,322 of 54,567 (4.3%)
   * - power at SS, workload activity
     - 103.0 mW or less
     - 108.4 mW
     - 105.6 mW (miss)
   * - setup at SS, both modes
     - +20 ps or more
     - +36.1 ps
     - +26.1 ps
   * - hold at SS and FF
     - 0 or more
     - +11.0 ps
     - +2.9 ps
   * - clock skew, all sinks with macros
     - 80 ps at SS and FF
     - 52.0 / 40.9 ps
     - 44.4 / 30.1 ps
   * - SLVT share
     - 35%, and no more than 2.0's
     - 1.5%
     - 0.9%
   * - IR drop, VDD and VSS
     - 2%
     - 1.29% / 1.26%
     - 1.29% / 1.26%
   * - congested cells, router markers, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - three manufacturability rules
     - 0 each
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - spares, scan, reset, exceptions, pins, die
     - as in 2.0
     - pass
     - 765 spare and tie cells in 51 clusters, 16 chains, reset check,
       exception table equal to ``kvb``'s, same pin order and die: pass
   * - page time, read latency
     - 140 cycles or less, exactly 5
     - 128, 5
     - 128, 5

Power stays 2.6 mW over its target after three founded attempts: fewer hold
pads (H3 to H5b) and regular-threshold cells on the routed layout (V1 and
V1b), which took 2.8 mW together, leakage from 2.31 to 1.73 mW among it, and
the swap before hold repair (V2), which left a congested cell at global
route in both placements that it was tried on. What limits it is in the
first table: 75.8 mW of the 108.4 are the macros, fixed by the
specification's figures and by the banks' clock energy on a clock that the
RTL does not gate, and 8.8 mW are the registers' clock pins. The miss stands
in signoff/pending.

The hold slack at FF came down from +11.0 to +2.9 ps at sign-off, on the
input ports' paths from ``axi_rdata`` into ``u_fill.r_data``, which now keep
one hold buffer where they had two. It meets the target, and it is the
thinnest margin of the layout.

Not done: the flow's eight-thread build was the only one of the final
settings; the trials ran at four threads, whose layouts differ in detail.
The power figures of the candidates are the own estimate on release 2.0's
activity, and only the final layout's figure is the sign-off command's.
