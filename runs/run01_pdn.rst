.. =============================================================================
.. run01_pdn.rst : partition power grid run time
.. =============================================================================

==========================================
Run 1: partition power grid did not finish
==========================================

The first partition floorplan stopped in the power-grid step. After 37
minutes ``pdngen`` was still running at full load and had grown to 18 GB.
Its log ended in a long list of warnings such as::

   [WARNING PDN-0110] No via inserted between M4 and M5 at (48.9180, 135.1680) - (48.9600, 135.2640) on VSS
   [INFO PDN-0001] Inserting grid: core

The grid script called ``pdngen`` at its end, and the flow calls it again
after sourcing the script, so the grid was built twice over the SRAM
grids. With both the row halo and the SRAM grid halo at 2 um, the second
build did not converge. The script's own ``pdngen`` call was removed and
the SRAM grid's halo kept 0.5 um inside the row halo. The step then took
27 s.
