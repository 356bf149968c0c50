Tile synthesis 1 and the tile count
===================================

The first synthesis of the whole tile (commit 36fce74, SS, LVT) gave 15,850
cells, 4,354 registers and 87 clock gates in 2,276 µm². The flow's own
synthesis at the same commit, with the three Vt flavours and every register
kept under its name, gave 16,100 cells, 4,356 registers and 2,518 µm².

============== ===========
Unit           Cells
============== ===========
pair engine    4,068
cosh and cos   2,931
sum engine     2,523
compares       2,386
matrix         2,180
ring node      1,562
event buffer   492
============== ===========

The plan's estimate was 25,000 cells a tile. The function needs about 16,000,
and no logic is added to reach a size. The top's own logic came to 20,848
cells. With the placed counts (17,491 a tile, 42,992 at the top with its
taps and repair buffers), 16 tiles give about 323,000 cells in all, short of
the 415,000 planned. Every count from 12 to 16 falls short, so 16 comes
nearest, and ``NUM_TILES`` stays at 16.

Both levels are well under their locked ceilings of 50,000 and 30,000 cells.
