.. =============================================================================
.. run04_scan_enable.rst : hold figure of the first top placement
.. =============================================================================

========================================
Run 4: wrong multicycle on scan_en paths
========================================

The first top placement met setup with +78.0 ps but read -798.7 ps of hold
at FF, with a TNS of -164,651 ps. The worst paths began at ``scan_en``,
which the flow leaves free so that shift paths get hold repair, and ended
at the AXI slave's registers on ``ctl_clk``.

The flow constraints give ``scan_en`` and ``test_mode`` a two-cycle
multicycle, because they change only in shift mode. The hold part of that
exception had been written against the start clock, which moved the hold
check a whole ``ctl_clk`` period. It was rewritten with ``-end``, so that
the hold check stays at the capture edge. Run 6 read +0.7 ps of hold.
Sign-off does not see this exception: its SDC holds both ports by case
analysis.
