.. =============================================================================
.. run03_overflow_sizing.rst : OVERFLOW_ENTRIES against the top's estimate
.. =============================================================================

============================
Run 3: overflow array sizing
============================

The first synthesis of the top with the planned 12 overflow entries gave
18,765 cells of its own logic, 4.3% over the estimate of 18,000. The top was
synthesized again with ``OVERFLOW_ENTRIES`` at 10, 11 and 16, with the
flow's own synthesis settings.

.. table:: Top cells against OVERFLOW_ENTRIES

   ==================  =========  =================
   OVERFLOW_ENTRIES    Cells      From the estimate
   ==================  =========  =================
   10                  17,249     -4.2%
   11                  17,907     -0.5%
   12                  18,765     +4.3%
   16                  21,600     +20.0%
   ==================  =========  =================

Each entry costs about 660 cells. ``OVERFLOW_ENTRIES`` was set to 11, and
the bench, which reads the count from the CONFIG register, passed
unchanged.
