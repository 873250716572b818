======================================
T1: first synthesis and the lane count
======================================

The whole RTL was synthesised at the slow corner with LVT cells, registers
kept and instantiated clock gates kept (``make synth-lanes``, 6 threads), at
each allowed lane count, by a parameter override in synthesis only. The RTL
is that of commit 9a5d908.

======= ======== =========== ===============
LANES   Cells    Registers   Cell area (um2)
======= ======== =========== ===============
2       39,711   11,806      6,496
3       41,251   12,178      6,741
4       42,279   12,537      6,961
======= ======== =========== ===============

LANES = 4 lies nearest the estimate of 48,000 cells and is kept. Three lanes
cost 1,540 cells over two and expand a single line no faster, because quarter
q goes to lane q mod LANES and one lane then decodes two quarters. The cell
area of 6,961 um2 sets the outline: (15,800 + 6,961) / 0.52 gives a core of
334.53 x 131.22 um in a die of 338.85 x 135.54 um.

The synthesis estimate met 1.0 GHz. The size check of the sign-off command
allows 1.5 times the planned 96,000 cells of the locked limits, so it was not
binding here.
