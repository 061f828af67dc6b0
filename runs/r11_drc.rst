Run r11: fill and bond pads for DRC
===================================

The GDS of run r09 was made again from the r09 DEF (build ``punelo``) with
the gds rule of this run: ``flow/gds.py`` with new bond pads, the kit's seal
ring, and ``flow/fill.py`` in place of the kit's ``filler.py``. It was
judged with the kit's KLayout decks, restricted to the density, fill, pad
and offgrid rules on the whole die, and with the kit's full main and extra decks on clips
of the pad ring and of the keep-out corner. The sign-off drc step was not
run, since it took 11,405 s with 10 threads on r09 and this run had 3.

The rules
---------

Density is the area of a layer, its fill included, over the die area (the
prBoundary, 7,572,623 um2). Local density is taken in windows of 800 um
stepped by 400 um from the die's lower left corner, with one more row and
column that end on the top and right die edges (window origins at 0, 400,
800, 1,200, 1,600 and 1,951.84 um, 36 windows).

.. list-table::
   :header-rows: 1

   * - rule
     - what is measured
     - limit
   * - AFil.g, AFil.g1
     - Activ (1/0, 1/20) and its fill (1/22) over the die
     - 35% to 55%
   * - AFil.g2, AFil.g3
     - Activ with fill in every window
     - 25% to 65%
   * - GFil.g
     - GatPoly (5/0) and its fill (5/22) over the die, no window rule
     - at least 15%
   * - M1.j, M1.k, Mn.j, Mn.k
     - Metal1 to Metal5 (n/0) with fill (n/22), less slits, over the die
     - 35% to 60%
   * - M1Fil.h to M5Fil.h, MnFil.k
     - Metal1 to Metal5 with fill in every window
     - 25% to 75%
   * - TM1.c, TM1.d, TM2.c, TM2.d
     - TopMetal1 and TopMetal2 with fill over the die
     - 25% to 70%
   * - Pad.dR
     - passivation opening over dfpad to the seal ring's Activ
     - at least 25 um
   * - Pad.d1R
     - passivation opening over dfpad to other Activ
     - at least 11.2 um
   * - Pad.fR_M1 to Pad.fR_TM2
     - where a metal leaves the dfpad, a band 7 um deep along the exit edge
       that the metal outside the dfpad must cover entirely
     - 7.0 um

The kit allows these fill shapes:

- Activ fill 1 to 5 um wide, 0.42 um from other Activ fill and from Activ,
  1.1 um from Cont and GatPoly, 1.0 um from NWell edges and TRANS.
- GatPoly fill 0.7 to 5 um wide, 0.8 um apart, 1.1 um from Activ, GatPoly,
  Cont, pSD, nSD:block, SalBlock, NWell edges and TRANS. Where it lies over
  Activ fill it must overlap it by 0.18 um.
- Metal1 to Metal5 fill at least 1 um wide with a bounding box of at most
  5 um (MFil.a2 tests the box), 0.42 um apart and from the metal, 1.0 um from
  TRANS.
- TopMetal1 and TopMetal2 fill 5 to 10 um wide, 3 um apart and from the
  metal, 4.9 um from TRANS.

Causes
------

The kit's fill ran without Activ and GatPoly, and the standard cells alone
reach 13.31% GatPoly. Its metal fill is a grid of 1 um squares that needs
1.84 um of clear space at a fixed pitch. Over the routed core the routes
leave channels of 1 to 3 um at random offsets, so the grid placed almost
nothing there and the core windows stayed at 10% to 16% (Metal2 to Metal5).

The 70 um bond pad of the kit overlapped 1.5 um of the pad cell's 3 um pin.
The metal outside its dfpad was the remaining 1.5 um of the pin, and its
opening lay 9.7 um from the seal ring.

Fill
----

``flow/fill.py`` reads the sealed GDS and the DEF and fills inside the seal
ring:

- Activ and GatPoly: a 10 x 5 um cell with a 3.4 x 4.4 um Activ square and a
  4.9 x 4.1 um GatPoly square side by side (30% Activ, 40% GatPoly), placed
  with ``fill_region`` outside every cell outline, bond pad and the keep-out,
  each grown by 1.2 um. The fill thus lies in the band between the seal ring
  and the pads and in the gap between the pads and the core. No device layer
  is drawn over a cell, and the two fills never overlap, so GFil.j has
  nothing to measure.
- Metal1 to Metal5: the free area is the area 0.43 um clear of the metal and
  its pins and 1.05 um clear of TRANS. Metal1 and Metal5 take 3.5 um squares
  on a 5 um grid, clipped to it. On Metal2 to Metal4 the open areas (those
  that hold a 4.9 um square) take the same squares, and the channels between
  routes take the free area itself cut into pieces of at most 4.5 um. Pieces
  under 1 um, and steps or gaps that the width and space checks of the
  script flag, are dropped. Metal1 to Metal4 are not filled over the SRAMs.
- TopMetal1 and TopMetal2: the kit's 5 x 10 um squares at 3.05 um spacing
  with ``fill_region``.
- No layer is filled under a bond pad. The keep-out takes metal fill but no
  Activ or GatPoly fill, since the global GatPoly figure is met without it.

The work runs in tiles of 250 um on ``NUM_THREADS`` threads. The tiles are
multiples of both metal grids and their edges run through the gaps, so no
shape is cut at a tile edge. The cell patterns start at the die origin,
because ``fill_region`` otherwise shifts them for each area and leaves them
off the 5 nm grid (3,264 TopMetal2 filler markers on one clip).

Bond pads
---------

The die, the pad ring and the seal ring stay as they are. The pad cell's
outer edge lies 112.5 um inside the die edge and the seal ring's Activ ends
36.4 um inside it, which leaves 76.1 um. With 25 um to the seal ring, 7 um of
exit metal and the kit's 2.1 um passivation enclosure, a 70 um pad does not
fit (104.1 um). ``flow/gds.py`` now places a 49 um square bond pad of the kit
3.5 um outside each pad cell and draws exit metal 70 um wide on Metal3 to
TopMetal2 from the pad's inner edge to 4 um inside the cell, across the 3 um
pin. The exit metal touches no shape of the pad cell but the pin on any of
the seven pad cells used.

.. list-table::
   :header-rows: 1

   * - rule
     - figure
     - limit
   * - Pad.dR, opening to seal ring
     - 62.1 - 36.4 = 25.7 um
     - 25.0 um
   * - Pad.d1R, opening to the pad cell's Activ (6 um inside it)
     - 2.1 + 3.5 + 6.0 = 11.6 um
     - 11.2 um
   * - Pad.fR, exit metal beyond the dfpad
     - 3.5 + 4.0 = 7.5 um over the full 49 um edge
     - 7.0 um
   * - exit metal to the pad cell's buses
     - 2.2 um (Metal3 of the supply pads), 3.0 um (Metal4 to TopMetal1),
       4.5 um (TopMetal2)
     - 0.21 um to 2.0 um
   * - Pad.aR, opening width
     - 44.8 um
     - 30 um

``gds.py`` stops when an opening comes within 25 um of the seal ring. With
70 um pads in its place it stopped (``a bond pad opening lies within 25.0 um
of the seal ring``), and ``fill.py`` stops on a GDS without the seal ring.

A 70 um pad would need the pad cells 133 um inside the die edge, 20.5 um
deeper than today. The core ring then no longer fits between pads and core
(19.5 um left for its 28 um), and the die cannot grow by 41 um within its
7,580,000 um2. The pad ring is therefore left unchanged.

Results
-------

Global figures are from the kit's ``density.drc``: r09 from the whole
sign-off run, r11 from this run (``6_final.gds`` of ``make gds``, 28 min on
one thread). The windows come from a tiled count of the same 36 windows,
which gives the kit's global figures and its list of failing windows on r09.
The kit's deck reports no density marker on r11.

.. list-table::
   :header-rows: 1

   * - layer
     - r09 global
     - r09 windows
     - r11 global
     - r11 windows
   * - Activ
     - 35.12%
     - 29.1% to 38.5%
     - 37.96%
     - 31.8% to 41.2%
   * - GatPoly
     - 13.31% (GFil.g)
     - 6.7% to 24.6%
     - 17.12%
     - 12.7% to 24.6%
   * - Metal1
     - 41.23%
     - 28.3% to 47.5%
     - 46.42%
     - 39.5% to 51.0%
   * - Metal2
     - 28.51% (M2.j)
     - 13.2% to 40.7%, 18 under 25%
     - 38.74%
     - 33.7% to 45.0%
   * - Metal3
     - 36.72%
     - 13.7% to 47.8%, 14 under 25%
     - 49.43%
     - 34.9% to 57.3%
   * - Metal4
     - 36.61%
     - 10.4% to 50.2%, 15 under 25%
     - 51.79%
     - 37.4% to 57.8%
   * - Metal5
     - 38.18%
     - 15.6% to 50.8%, 15 under 25%
     - 52.08%
     - 36.3% to 57.7%
   * - TopMetal1
     - 39.71%
     - 27.3% to 46.0%
     - 43.38%
     - 33.1% to 48.6%
   * - TopMetal2
     - 32.93%
     - 16.3% to 41.3%
     - 35.87%
     - 22.5% to 42.9%

TopMetal1 and TopMetal2 have no window rule. The tightest margins are
GatPoly (2.1 points over 15%), Metal2 (3.7 points over 35%) and Metal5
(7.9 points under 60%).

The kit's main deck with its fill, pad and offgrid tables (``offgrid
activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
pad``, 33 min on two threads) and the filler rules of the extra deck (AFil,
GFil, M1Fil to M5Fil, TM1Fil and TM2Fil, copied into a tiled script) find no
fill or pad marker on the whole die. The offgrid table flags 4,264 vertices
of Metal1 pins in the core and the pad rows. The r09 GDS has the same 4,264,
so they do not come from this change. Earlier versions of the fill broke
four rules, and each led to a change in ``fill.py``:

.. code-block:: text

    M2Fil.a1 2737, M2Fil.b 2033, M3Fil.a1 2226    steps and gaps left by the opening
    M2Fil.a2 30224, M3Fil.a2 43905                channel pieces of 9.5 um (bounding box over 5 um)
    M1Fil.c 36, M3Fil.c 2, M4Fil.c 2              squares at the slanted buses of the corner pads
    topmetal2_filler_Offgrid 3,264 (south clip)   fill_region shifting each area off the grid

The kit's whole main and extra decks (``run_drc.py`` without density) ran on
three clips: the south pad row (y from 0 to 290 um) and the east pad row (x
from 2,461.84 um), which hold all seven pad cell types, on the GDS before the
patterns moved to the die origin, and the keep-out corner (1,900 to 2,461.84
um in both axes) on the final GDS. Apart from the TopMetal2 filler off the
grid, which the whole-die offgrid table no longer finds, every marker lies on
a clip edge or in a cell that the clip cut (corner pads, seal ring, power
via arrays, standard cells, fill cells). None of them is a pad rule. Pad.dR
and Pad.d1R thus hold on the 39 bond pads of the two rows, and ``gds.py``
finds every one of the 76 pads 60.00 um from the die edge, the same as
those. Pad.fR holds on all 76 in the whole-die run.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - r09
     - r11
   * - ``make gds`` (merge, seal ring, fill)
     - 523 s
     - 269 s at ``NUM_THREADS=3``, of which the fill takes 194 s
   * - kit density deck, one thread
     - 2,126 s
     - 1,669 s

Not run
-------

- The whole sign-off drc (``signoff run ... --only drc``) on the new GDS,
  because it took 3 h 10 min at 10 threads on r09. The rules outside the
  tables above were therefore not run on the whole die after the change.
- LVS and the sign-off routing trace with the new fill and exit metal. The
  exit metal touches only the pad pin on each of the seven pad cells, which
  was read from their layouts.
- The kit's antenna deck.
