.. =============================================================================
.. run39_at_833ps.rst : release 1.0 layouts timed at the grade's period
.. =============================================================================

==================================================
Run 39's layouts timed at 833.3 ps
==================================================

Run 39's routed layouts (release 1.0 and its late change) were timed in
sta at SS for setup and at FF for hold, with their extracted parasitics,
propagated clocks, the 5% derates and the grade's constraints, by ``make
grade-classes`` (``scripts/grade_classes.tcl``, which loads the design as
flat timing does). The partition was timed alone, the top alone on the
partition's slow view, and the whole design flat with eight copies. The
class table and the means are in the specification, section 11. This
record keeps the readings behind them. Each session took 25 to 43 s for a
level and 135 to 189 s flat (up to 4.5 GB), on 2 threads.

The same sessions with release 1.0's constraints give its known figures:

.. table:: Release 1.0 figures against the sessions

   =============================  =========  =========  =========================================================================
   Configuration                  Known      Session    Worst path
   =============================  =========  =========  =========================================================================
   Partition, base                +23.5 ps   +23.5 ps   ``up_op_p0[3]`` to ``row_east_p1[7]``
   Partition, changed             +18.6 ps   +18.6 ps   ``u_way0.hit`` to ``rs_priority[2]``
   Top                            +1.5 ps    +1.5 ps    ``u_ingress.valid`` to ``column[3].u_distribution.kb_data[71]``
   Flat, whole design             +1.5 ps    +1.5 ps    the top's path above, base and changed
   Flat, base, partition pins     +36.5 ps   +36.5 ps   ``u_test_ports.partition_scan_in[14]`` to ``u_part7/kb_data_p0[37]/SI``
   Flat, changed, partition pins  +35.8 ps   +35.8 ps   the same pair
   Hold at FF, partition          +5.1 ps    +5.1 ps    ``word_p1[14]`` to ``u_way0.u_meta_ram.u_macro/wd_in[14]``
   Hold at FF, top                +6.1 ps    +6.1 ps    ``u_merge.column_source_code[25]`` to ``u_merge.source_code[8]/SI``
   Hold at FF, flat pins          +6.8 ps    +6.8 ps    ``u_part7/rs_valid`` to ``u_merge.capture_valid[7]``
   =============================  =========  =========  =========================================================================


Ingress valid to the distribution banks
---------------------------------------

``u_ingress.valid`` is a port register at the strip's mouth, at x = 1.7
um. Its output drives 269 loads through 8 buffers, at most four deep. The
loads are 268 logic gates between x = 32 um and x = 190 um in the strip
and ``u_reset_control.clear_count[0]``. The largest buffers drive 75, 64,
47 and 44 loads, and the tree is 512.5 um of routed wire. For
``kb_data[71]`` one mux output serves all four banks. It feeds the bank of
column 0 at x = 46 um and runs east through three repeaters, on 362.7 um
of routed wire, to the banks of columns 1 to 3, the last of them at x =
389.9 um. Of the class's 74 endpoints, 63 are in column 3's bank and 11 in
column 2's, and all 30 misses are in column 3's.

The worst path and its parts are listed below, from run 39's layouts timed
at 833.3 ps.

.. table:: ``u_ingress.valid`` to ``column[3].u_distribution.kb_data[71]``

   =================================================  ==========  ================================
   Part                                               Time (ps)   Cells
   =================================================  ==========  ================================
   Launch clock at ``u_ingress.valid``, late          638.2       leaf of column 0's tap
   Register to the mux, valid tree                    230.3       QN, three buffers
   Mux, ``_21407_`` and ``_21408_``                   175.9       NAND2x1 and OA21x2, both RVT
   Mux output to the bank, repeaters and wire         312.4       BUFx5, BUFx3, BUFx3
   Capture clock at the bank, early                   518.4       leaf of column 3's tap
   Setup time at a slew of 183 ps                     44.3
   Uncertainty less reconvergence credit              4.6
   Slack                                              -54.0
   =================================================  ==========  ================================

The two clocks come from different column taps. Before the 5% derates the
bank of column 3 is clocked about 60 ps ahead of the ingress register. The
banks have room after them. Flat at 833.3 ps the worst setup path out of
column 3's bank keeps +292.1 ps, out of column 2's +315.5 ps, and the
worst hold path out of either keeps at least +38.0 ps.

Paths across the partition pins
-------------------------------

Both flat classes leave a mouth register at the strip's west end and end
in the eastern column. Their worst paths are split below at the partition
pin, from run 39's layouts timed at 833.3 ps. Distances are Manhattan,
from the launching register to the pin and from the pin to the capturing
register.

.. table:: Worst paths across the partition pins

   ==================================  ======================  ===================
   Part                                Scan hop, ``u_part7``   Reset, ``u_part3``
   ==================================  ======================  ===================
   Pin                                 ``scan_in[0]``          ``rst_n``
   Top cells, launch to last driver    303.6 ps, 3 cells       448.7 ps, 5 cells
   Crossing net                        150.7 ps                28.3 ps
   Partition cells to the register     199.9 ps, 3 buffers     142.1 ps, 4 buffers
   Register to pin                     412.5 um                448.1 um
   Pin to register                     42.5 um                 13.4 um
   Crossing net, routed at the top     210.0 um                201.4 um, 4 pins
   Slack, base and changed             -19.0 and -19.7 ps      +19.1 and +18.5 ps
   ==================================  ======================  ===================

The scan hop is driven the last 207 um to the pin by a BUFx3, and the
first buffer inside the partition sees a slew of 477.6 ps. The three
buffers inside are hold buffers on the partition's chain input. The hop is
a shift path. It is timed in functional mode because the scan flop's SI
pin has a setup check that holds whatever the value of ``scan_en``. The
reset net is shared by the four eastern partitions and reaches ``u_part3``
28.3 ps after its BUFx2 driver.

AXI4-Lite read address
----------------------

The worst input path runs from ``s_axi_araddr[2]``, at the west edge, to
``u_axi_slave.s_axi_rdata[26]``, a register 14 um from the port. The
address is buffered 56 um east of the port, decoded and muxed between x =
43 um and x = 72 um, and the last two gates of the mux sit beside the
register. The address reaches the port 980 ps after the reference
register's late arrival of 641.9 ps, which leaves 621.9 ps to the register
at 1,666.6 ps, and the path takes 673.0 ps. Its cells are listed below,
from run 39's layouts timed at 833.3 ps.

.. table:: ``s_axi_araddr[2]`` to ``u_axi_slave.s_axi_rdata[26]``

   ====================  =======  ===========  ================
   Cell                  Loads    Delay (ps)   Role
   ====================  =======  ===========  ================
   ``input148`` BUFx2    18       119.8        port buffer
   ``_22439_`` INVx2     17       69.7         address decode
   ``_22440_`` NAND2x1   7        95.0         address decode
   ``place4746`` BUFx3   28       71.0         address decode
   six mux cells         1        317.1        read mux
   ====================  =======  ===========  ================

The four decode stages drive 70 loads and take 355.5 ps. The worst output
path, from ``u_axi_slave.s_axi_arready`` to its port through an inverter
and the output buffer, keeps +461.6 ps.

Not run
-------

Hold was classed at FF for every configuration and no class misses. The
shift mode was not classed, because its 10 ns period leaves every path
more than 6 ns.
