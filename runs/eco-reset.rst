Functional ECO of kvb: handshake outputs held by the synchronized resets
========================================================================

``kvb`` stays on release 1.1's routed layout, patched by the functional ECO
of release 1.2 (runs/eco-1.2.rst). The RTL of commit 30b3c9c ANDs the seven
``clk`` handshake outputs with ``rst_n`` and the core's synchronized reset,
and ``apb_ready`` with ``presetn`` and the APB slave's synchronized reset.
No register changes, so the register-based ECO of release 1.2 would have
left the old gating in place.

What the patch does now
-----------------------

``flow/eco_outputs.txt`` lists the eight output ports. ``flow/eco_cones.py``
writes their fan-in cones from the new synthesis beside the cones of the 37
registers of ``flow/eco_registers.txt``: 156 gates over 107 leaves (two
ports and 105 register outputs), 14 of the gates for the outputs. The patch
stage connects each output's new cone at the input of its port buffer
(``port_buffer_50`` for ``axi_arvalid``, ``port_buffer_11`` for
``apb_ready`` and so on), ahead of any chain there. The old gates and the
repair buffers that then drive nothing are swept: 72 cells, 19 more than in
release 1.2. No cell of release 1.1 moved.

The eco_route stage repairs on the patched paths with the constraints of
commit 9d602b6, whose macro hold checks ask 55 ps. Its first timing had
setup at -52.3 ps at SS on the patched paths, and repair changed six nets.

.. list-table:: Flow figures, ``make GRADE=kvb route``
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - router markers
   * - patch, before repair
     - -52.3
     - +11.5
     -
   * - eco_route and finish
     - +18.7
     - +11.5
     - 0

The final DEF has the checksum 7952438ab6ee, which ``flow/eco.mk`` now
holds with its reason. Three builds from the committed files, two of them
after edits that changed the inputs' content but not the netlist, gave it
again. The [frozen] section of the sign-off configuration was written again
from the patch stage's list (``make frozen_section``).

The directed bench of the shortest resets passes on the final netlist
(``make check-reset-min-netlist``). The sign-off run of this layout is
signoff-10.

Skew
----

The ECO keeps release 1.1's clock tree, whose banks 4 and 6 are clocked
early for their hold. Under the constraints' OCV the latest register's late
arrival at SS (279.2 ps) leads bank 4's early one (177.3 ps) by 90.2 ps after
11.8 ps of common-path credit, against the 80 ps target. At FF the figure is
59.6 ps. Delaying those banks would take their 524
input pins past their hold by up to the delay added, and the hold buffers
for that do not fit an ECO of the routed layout, so this was not tried. The miss is listed in
signoff/pending.
