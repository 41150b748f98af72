kvb9600: first layout at 0.833 ns
=================================

The released RTL (release 1.2, unchanged) at ``clk`` 0.833 ns, through
placement, the clock tree and global routing on the floorplan of ``kvb``,
made by ``make GRADE=kvb9600 global_route`` at commit e46aadf in a build
folder of its own. Scan flops, clock gates, 5% derates and the 30 ps and
8 ps uncertainties were in. The worst paths come from ``make GRADE=kvb9600
paths PATHS_STAGE=STAGE`` (flow/path_classes.tcl), at SS.

Synthesis
---------

Synthesis at 0.833 ns gave 45,057 cells, 21,875 registers and 21,304 um2 (at
0.937 ns, 44,910 cells). It reads the LVT and SLVT libraries and picks by
slack; its netlist has 481 SLVT cells, against 492 at 0.937 ns. Its own
estimate (ideal clocks, fan-out wires, before repair) was -101.7 ps, on a net
of fan-out 130 that placement buffers.

Worst paths by class
--------------------

Placement has ideal clocks and wires estimated from the placement. After the
tree the clocks are propagated, with setup and hold repaired at both corners.

.. list-table::
   :header-rows: 1

   * - class
     - placed (ps)
     - after the tree (ps)
     - worst path after the tree, and what limits it
   * - register to register
     - +25.9
     - +28.1
     - ``u_regs.retired[0]`` to ``retired[31]``, the carry of the 32-bit
       retired-page counter
   * - macro to register
     - +21.4
     - +27.3
     - state macro ``rdata_out[30]`` to ``u_softmax.u_difference.minuend_ge``:
       the macro's 240 ps read (typical view, 10% derate) and the 32-bit
       magnitude compare in 17 levels of OA332 cells. The early macro clock
       gives back 6 ps after the tree.
   * - register to macro
     - +309.6
     - +230.2
     - ``u_softmax.u_add.sum`` to the state macro's write data, which has its
       own cycle
   * - input
     - +105.7
     - +54.5
     - ``desc_valid`` to ``u_desc_queue.desc_ready_q``, 470 ps of input budget
       and the descriptor queue's ready logic
   * - output
     - +76.5
     - +69.9
     - ``u_fill.axi_arcache[2]`` to its port, 420 ps of output budget and the
       wire from the west strip register to the pin
   * - crossing ``pclk`` to ``clk``
     - +391.0
     - +381.8
     - held address field into ``u_regs.response_rdata``, one ``clk`` period
   * - crossing ``clk`` to ``pclk``
     - +705.3
     - +716.2
     - ``u_regs.response_rdata`` to ``u_apb.apb_rdata``
   * - reset into the synchronizers
     - +687.4
     - +654.3
     - ``rst_n`` to ``u_reset_sync.first_stage``
   * - reset bound into the handshake outputs
     - +65.6
     - +50.8
     - ``rst_n`` to ``rescale_valid``: the wire from the north pin to the
       east edge, through four repair buffers and the AND with the reset

Setup is met everywhere after the tree, with the state macro's read and the
softmax compare the tightest class, as at 0.937 ns. No path shows logic depth
that layout cannot close, so the RTL stays as released (Rundu-KVB
specification, section Speed grades).

The reset bound
---------------

With the constraints of release 1.2, the reset pin's input delay counted from
the mean clock arrival at the registers. The path after the first tree then
read::

        0.0    0.0   clock clk (rise edge)
        5.3  302.2 ^ g_context[1].u_context.g_row[13].stored[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0  302.2 v input external delay
        2.7  304.9 v rst_n (in)
        0.5  724.4 v rescale_valid (out)
             724.4   data arrival time
      833.0  833.0   max_delay
        0.0  833.0   clock clk (rise edge)
        4.2 1086.2 ^ g_context[1].u_context.g_row[13].stored[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -30.0 1056.2   clock uncertainty
     -330.0  726.2   output external delay
             473.0   data required time
            -724.4   data arrival time
            -251.4   slack (VIOLATED)

The launch carries the reference register's tree latency, 302.2 ps, while
the required time of 473.0 ps (one period less the output budget and the
uncertainty) carries none, because the endpoint is a port. The bound was
therefore one latency stricter than a port budget. The specification now
counts a reset pin from the clock's edge at its source and charges the
latency to neither end, for both grades (Rundu-KVB specification, section
Reset bounds). The same path then reads::

        0.0    0.0 v input external delay
        2.7    2.7 v rst_n (in)
        0.5  422.2 v rescale_valid (out)
             422.2   data arrival time
      833.0  833.0   max_delay
      -30.0 1056.2   clock uncertainty
     -330.0  726.2   output external delay
             473.0   data required time
            -422.2   data arrival time
              50.8   slack (MET)

At placement, with ideal clocks, both counts give +65.6 ps (``rst_n`` to
``axi_rready``), since there is no latency yet. The ``presetn`` bound into
``apb_ready`` has 5,862.5 ps. No pin moved, and the tree's insertion delay
was not needed as a lever.

Global route
------------

Global routing after repair ended with two congested routing cells, each one
track over the derated capacity, with setup at +11.8 ps at SS. The route
stage stops before detailed routing on any congested cell.

.. list-table::
   :header-rows: 1

   * - cell (um)
     - usage of capacity
     - nets through it
   * - (65.6, 36.5) to (66.1, 37.1)
     - 25 of 25, vertical
     - 15 read bits of the west lower V bank (bank 6) on their way north to
       the V pair select at y = 49 to 66 um, beside its write registers
       (``g_write[6]``), their hold buffers and write data passing to the
       other banks of the column
   * - (65.0, 160.7) to (65.6, 161.3)
     - 26 of 25, vertical
     - read bits of banks 0 and 2 into the K pair select, which bunched just
       below the capped band at bank 2's read field, and write data of the
       column running north

Both lie just east of the lanes at the west column's pin face, where the
column channel carries the read buses to the pair selects and the column's
write data over its whole height. The fix is recorded in
runs/kvb9600-closure.rst.
