.. =============================================================================
.. index.rst : table of the runs
.. =============================================================================

====================
MTWARA-ACL run table
====================

Every run below was made with ORFS on 8 threads, at the SS corner for setup
and FF for hold, with 5% OCV, 27 ps and 8 ps of uncertainty, ideal clocks
and placement parasitics. No run has reached the clock tree or routing, so
the overflow and DRC columns are empty. Hold before the clock tree is not
a sign-off figure. Cell counts include scan flops, taps and repair buffers.
The SRAM timing rests on typical-only views derated by 10%, so every slack
here is an estimate.

.. table:: Runs

   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================
   Run  Level           Stage      WNS (ps)   TNS (ps)  Hold (ps)    Overflow  DRC    Cells     Decided
   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================
   1    acl_partition   floorplan  n/a        n/a       n/a          n/a       n/a    n/a       grid script ran pdngen twice
   2    acl_partition   placement  +41.1      0         -10.3        n/a       n/a    21,228    outline too small (56.3%)
   3    mtwara_acl      synthesis  n/a        n/a       n/a          n/a       n/a    17,907    OVERFLOW_ENTRIES set to 11
   4    mtwara_acl      placement  +78.0      0         -798.7       n/a       n/a    19,183    scan_en multicycle wrong
   5    acl_partition   placement  +71.6      0         -9.8         n/a       n/a    21,250    outline kept
   6    mtwara_acl      placement  +11.5      0         +0.7         n/a       n/a    19,265    floorplan kept
   ===  ==============  =========  =========  ========  ===========  ========  =====  ========  ===============================

Runs 5 and 6 are of commit 8d8a2d2. The records of the runs that decided
something are ``run01_pdn.rst``, ``run02_outline.rst``,
``run03_overflow_sizing.rst`` and ``run04_scan_enable.rst``. The layout
pictures ``acl_partition_placed.png`` and ``mtwara_acl_placed.png`` are of
runs 5 and 6 (blue SRAMs and partitions, orange flops, green logic, red
pins), drawn by ``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py``.
