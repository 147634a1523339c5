Density windows over the AFE
============================

The AFE is a black box of 650 x 650 um placed at (2033.28, 355.32) in the south-east corner of the core. Its
keep-out of 30 um on the west and north edges is the DEF's placement blockage from (2003.28, 355.32) to
(2683.28, 1035.32). The AFE has no layout yet, and neither it nor its keep-out may hold fill. The kit's density
deck looks at windows of 800 um on a 400 um step from the die corner, plus a last row and column flush with the
top and right edges (from 2239 um on our 3039 um die), and asks for at least 25% of Activ and of Metal1 to
Metal5 in each. Runs f10 and f11 failed 13 of these windows, every one holding a large part of the AFE. In run
f12's sign-off:

::

    fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
      at (2000.00, 800.00) in cierzo_chip, (2400.00, 400.00) in cierzo_chip, (2400.00, 800.00) in cierzo_chip and 1 more
    fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

Run d1 is the finishing step of ``flow/finish.mk`` (seal ring and fill) on a copy of run f11's merged GDS and DEF,
with the fill script of commit e41f0bb, followed by the kit's density deck, the kit's fill rules and the sign-off's
drc group on the result.

How far fill can go
-------------------

``make density-windows`` runs ``scripts/density_windows.py`` on the finished GDS and the DEF. It measures every
window as the kit's deck does, and splits each failing one into the AFE, the keep-out, the pad cells (I/O cells,
corners, pad fillers and bond pads), the seal ring (the die outside the ring's inner edge) and the rest, which is
all that fill may use. For each window and layer the table gives:

* needs: the density the rest must reach, which is 25% of the window less what the layer already has in the
  AFE, the keep-out, the pads and the seal ring, over the rest's area
* now: the layer's density in the rest, fill included
* at most: the layer's drawn shapes in the rest plus the most that any fill could add there

The last figure is a bound, not a fill. The free area is the rest less the places that the kit's rules keep fill
from: for metal, 0.42 um around the layer's own shapes, pins and no-fill marks, 1 um around TRANS, and the SRAMs on
Metal1 to Metal4; for Activ, every cell, because no device layer may lie over a cell, and the AFil distances to
GatPoly, Cont, Activ, TRANS and both sides of the NWell and PWell:block edges. Parts narrower than 1 um, the
narrowest filler that the kit's own fill script draws, are dropped. Fillers that are grown by half the smallest
filler space (1.0 um on Activ, 0.6 um on metal) never overlap, and each lies within the free area grown as much.
No filler is wider than 5 um, so fill covers at most the share that a 5 um square keeps of itself grown by half
the space, 69.9% on Activ and 79.9% on metal, of that grown area. A window whose bound stays below what it needs
cannot pass on fill, whatever its pattern.

Run f11 (before)
----------------

The analysis on run f11's finished GDS, with the fill that run f12 signed off:

.. list-table::
   :header-rows: 1

   * - window (um)
     - layer
     - AFE
     - keep-out
     - pads
     - seal
     - rest
     - density
     - needs
     - now
     - at most
     - verdict
   * - 1600, 400 to 2400, 1200
     - Activ
     - 34.68%
     - 4.70%
     - 0.00%
     - 0.00%
     - 60.62%
     - 20.88%
     - 41.24%
     - 31.62%
     - 31.79%
     - beyond
   * - 2000, 0 to 2800, 800
     - Activ
     - 45.16%
     - 2.08%
     - 34.70%
     - 4.55%
     - 13.50%
     - 21.65%
     - 73.20%
     - 42.82%
     - 70.89%
     - beyond
   * - 2000, 0 to 2800, 800
     - Metal1
     - 45.16%
     - 2.08%
     - 34.70%
     - 4.55%
     - 13.50%
     - 23.74%
     - 75.78%
     - 58.27%
     - 81.21%
     - reach
   * - 2000, 0 to 2800, 800
     - Metal2
     - 45.16%
     - 2.08%
     - 34.70%
     - 4.55%
     - 13.50%
     - 20.09%
     - 117.25%
     - 70.89%
     - 81.11%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Activ
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 14.83%
     - 89.59%
     - 34.35%
     - 41.31%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal1
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 18.55%
     - 89.62%
     - 46.39%
     - 61.61%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal2
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 16.20%
     - 106.70%
     - 50.27%
     - 64.19%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal3
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 20.35%
     - 75.63%
     - 41.04%
     - 57.21%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal4
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 23.33%
     - 76.16%
     - 54.50%
     - 74.61%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal5
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 20.25%
     - 75.88%
     - 41.95%
     - 63.26%
     - beyond
   * - 2239, 400 to 3039, 1200
     - Activ
     - 42.02%
     - 2.08%
     - 28.91%
     - 4.55%
     - 22.44%
     - 20.61%
     - 60.06%
     - 37.12%
     - 52.48%
     - beyond
   * - 2239, 400 to 3039, 1200
     - Metal1
     - 42.02%
     - 2.08%
     - 28.91%
     - 4.55%
     - 22.44%
     - 23.45%
     - 62.89%
     - 51.04%
     - 68.48%
     - reach
   * - 2239, 400 to 3039, 1200
     - Metal2
     - 42.02%
     - 2.08%
     - 28.91%
     - 4.55%
     - 22.44%
     - 23.69%
     - 69.40%
     - 57.59%
     - 69.37%
     - beyond

Two of the 13 could be reached: Metal1 in (2000, 0 to 2800, 800) and in (2239, 400 to 3039, 1200). Metal1 fill
was cut at 1 um on a 5 um pitch, so it covered 64% of open area at best. Every other window stays below its need
even at the bound. In (2000, 400 to 2800, 1200) the AFE takes 61.5% of the window and the keep-out another
6.0%, so the rest would need 75% to 107% of its area. In (1600, 400 to 2400, 1200) the AFE takes only 34.7%, but
cells cover the rest, which holds 31.6% of Activ, and front-end fill cannot go over a cell.

Run f11 also put fill into the keep-out. The old script kept fill 5 um from the AFE's outline only, so metal and
front-end fill covered 25 um of the 30 um keep-out on its west and north edges. Taking it out lowers the windows
that hold the keep-out, for example Activ in (1600, 400 to 2400, 1200) from 20.9% to 19.2%.

Fix
---

``scripts/finish_gds.py`` takes each black box's keep-out from the DEF's placement blockage that encloses it,
and places no fill there. Within 400 um of the AFE (half a window):

* metal fill is cut at 0.6 um, the kit's smallest filler space, on a 5.6 um pitch, which leaves pieces of 5 um,
  the kit's widest filler
* a piece is cut across only where it is taller than 5 um, so narrow gaps keep their whole length
* the zone's border and the 200 um tile edges are cut as well, so no piece passes 5 um where the two grids meet
  and none crosses a tile
* the front-end fill cell is 5.8 x 5.8 um, with an Activ rectangle of 4.6 x 4.8 um (65.6% of the cell against
  54.4% before) and a GatPoly bar of 5.0 x 3.0 um that passes the Activ by 0.2 um at both ends

Metal fill keeps 0.5 um from the AFE's south and east edges, and front-end fill 1.5 um, instead of 5 um. Every
metal piece is held to the 5 um width. The finishing step took 8.6 minutes on three threads, against 2.3 minutes
on four in run f11.

Run d1 (after)
--------------

The same analysis on run d1's GDS (``make density-windows``):

.. list-table::
   :header-rows: 1

   * - window (um)
     - layer
     - AFE
     - keep-out
     - pads
     - seal
     - rest
     - density
     - needs
     - now
     - at most
     - verdict
   * - 1600, 400 to 2400, 1200
     - Activ
     - 34.68%
     - 4.70%
     - 0.00%
     - 0.00%
     - 60.62%
     - 19.17%
     - 41.24%
     - 31.62%
     - 31.79%
     - beyond
   * - 2000, 0 to 2800, 800
     - Activ
     - 45.16%
     - 2.08%
     - 34.70%
     - 4.55%
     - 13.50%
     - 22.34%
     - 73.20%
     - 53.51%
     - 70.89%
     - beyond
   * - 2000, 0 to 2800, 800
     - Metal2
     - 45.16%
     - 2.08%
     - 34.70%
     - 4.55%
     - 13.50%
     - 19.49%
     - 117.25%
     - 76.43%
     - 81.11%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Activ
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 13.23%
     - 89.59%
     - 36.99%
     - 41.31%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal1
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 17.82%
     - 89.62%
     - 57.53%
     - 61.61%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal2
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 12.88%
     - 106.70%
     - 52.52%
     - 64.19%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal3
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 19.57%
     - 75.63%
     - 51.37%
     - 57.21%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal4
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 23.14%
     - 76.16%
     - 67.84%
     - 74.61%
     - beyond
   * - 2000, 400 to 2800, 1200
     - Metal5
     - 61.48%
     - 6.02%
     - 10.12%
     - 0.00%
     - 22.37%
     - 21.07%
     - 75.88%
     - 58.30%
     - 63.26%
     - beyond
   * - 2239, 400 to 3039, 1200
     - Activ
     - 42.02%
     - 2.08%
     - 28.91%
     - 4.55%
     - 22.44%
     - 20.64%
     - 60.06%
     - 40.64%
     - 52.48%
     - beyond
   * - 2239, 400 to 3039, 1200
     - Metal2
     - 42.02%
     - 2.08%
     - 28.91%
     - 4.55%
     - 22.44%
     - 22.93%
     - 69.40%
     - 60.18%
     - 69.37%
     - beyond

Metal1 now reaches 25.1% in (2000, 0 to 2800, 800) and 25.3% in (2239, 400 to 3039, 1200), so both windows pass.
The other 11 were out of reach before and stay so, but fill took their rest closer to the bound, for example
from 54.5% to 67.8% against a bound of 74.6% for Metal4 in (2000, 400 to 2800, 1200), and from 42.8% to 53.5%
against 70.9% for Activ in (2000, 0 to 2800, 800).

The kit's density deck (``density.drc``, run by KLayout directly on two threads):

.. list-table::
   :header-rows: 1

   * - rule
     - run f12 (f11's GDS)
     - run d1
   * - AFil.g2 (Activ)
     - 4: 20.9, 21.7, 14.8, 20.6%
     - 4: 19.2, 22.3, 13.2, 20.6%
   * - M1Fil.h
     - 3: 23.7, 18.5, 23.5%
     - 1: 17.8% in (2000, 400 to 2800, 1200)
   * - M2Fil.h
     - 3: 20.1, 16.2, 23.7%
     - 3: 19.5, 12.9, 22.9%
   * - M3Fil.h, M4Fil.h, M5Fil.h
     - 1 each: 20.3, 23.3, 20.2%
     - 1 each: 19.6, 23.1, 21.1%
   * - global densities
     - Activ 36.7, GatPoly 16.7, Metal1 44.3, Metal2 39.8, Metal3 50.2, Metal4 53.1, Metal5 54.0, TopMetal1 44.9,
       TopMetal2 36.3%
     - Activ 36.8, GatPoly 16.4, Metal1 45.1, Metal2 39.6, Metal3 51.0, Metal4 53.9, Metal5 55.6, TopMetal1 44.8,
       TopMetal2 36.1%

The finishing step's own estimate puts the highest window at Metal4's 64.4%, as in run f11, and the deck finds
no window above its maximum. The kit's fill tables (activfiller,
gatpolyfiller, metalnfiller, topmetal1filler and topmetal2filler of ``ihp-sg13g2.drc``, 22 rules) give no marker
on run d1's GDS.

The sign-off's drc group on run d1's GDS (``signoff run signoff/cierzo.toml --only drc -j 3``, 34 minutes) ran
591 rules and found the database's wires and cells in the GDS. It fails only the 11 density windows above, so
fill breaks no other rule:

::

    OPEN  drc          3 of 9 items passed, 2061 s
            fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: ...' at (2400.00, 800.00) in cierzo_chip
            fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: ...' at (2400.00, 400.00) in cierzo_chip, (2400.00, 800.00) in cierzo_chip, (2639.00, 800.00) in cierzo_chip
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (2400.00, 800.00) in cierzo_chip

(M4Fil.h and M5Fil.h as M3Fil.h). The 1019 Pad.fR markers where a bond pad meets its I/O cell are the kit's
own and are not counted, as in run f12.

What the AFE must bring
-----------------------

The windows left are out of reach without the AFE's own layout. The worst of them on every layer is
(2000, 400 to 2800, 1200), which holds all of the AFE but its southern 45 um. With the keep-out empty and the rest
as run d1 left it, the AFE's layout must reach by itself, over its area in that window:

.. list-table::
   :header-rows: 1

   * - layer
     - density of the AFE's own layout
   * - Activ
     - 19.1%
   * - Metal1
     - 11.7%
   * - Metal2
     - 19.7%
   * - Metal3
     - 8.8%
   * - Metal4
     - 3.0%
   * - Metal5
     - 6.4%

Each figure is (25% of the window less the layer's area in the window now) over the AFE's area in the window,
393,458 um2. The AFE's layout must also keep every window that it enters within the maxima (65% on Activ,
75% on metal), which this analysis does not check.

Checks of the analysis
----------------------

On a copy of the finished GDS without the AFE's instance, and on one without Metal2, the script stops with an
error (``make density-windows-fault``):

::

    density_windows: the GDS has no instance of cierzo_afe at (2033.28, 355.32)
    density_windows: the GDS has no Metal2 (10/0)

On run f11's GDS it found the same 13 windows as run f12's sign-off, at the same densities to a hundredth of a
point (14.83% against the deck's 14.829% for Activ in (2000, 400 to 2800, 1200)).

Not checked
-----------

LVS was not run on run d1's GDS, which adds only fill in the top cell. The figures are for the finishing step on
run f11's layout, and the next full layout run gives the ones that count. The verdict for Metal2 in
(2239, 400 to 3039, 1200) is narrow: the bound of 69.37% falls short of the 69.40% needed only because free
parts narrower than 1 um are not counted, and an earlier run of the script that counted them gave 73.9%. The fill
itself reaches 60.18% there.
