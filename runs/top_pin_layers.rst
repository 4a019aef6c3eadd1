Partition pins off the top's tracks
===================================

The top flow's run of 2026-12-22 00:50 (variant ``base``, in its own build
folder at the time) read views written from a placed ``gather_way`` of
147 x 140 um, whose side pins alternated between M4 and M6. Floorplanning
stopped at the third copy::

   [INFO MPL-0035] Macro u_way0 placed. Bounding box (6.000um, 152.064um), (153.000um, 292.064um). Orientation R0
   [INFO MPL-0035] Macro u_way1 placed. Bounding box (209.000um, 152.064um), (356.000um, 292.064um). Orientation MY
   [ERROR MPL-0005] Couldn't align pin u_way2/m_axi_rresp[1] from the RightWayOnGridOnly layer M6 with the track-grid.
   Error: macro_place.tcl, 6 MPL-0005

Cause
-----

Inside the partition the M4 tracks run at 0.012 + 0.048k um and the M6 tracks
at 0.016 + 0.064k um from the bottom edge, as at the top. ``place_macro`` moves
a copy until its pins sit on the top's tracks. An R0 or MY copy needs an
origin on a multiple of 0.192 um, which exists. A copy turned about the x axis
(MX, R180) of height H at origin y needs y + H to be 0.024 modulo 0.048 for M4
and 0.032 modulo 0.064 for M6. That is 48a - 64b = 8 for whole a and b, which
has no solution, so no origin and no outline height serve both layers. A height
that is a multiple of 8.64 um, as the Gather splitter plan proposes (Partition
outline), does not
change this.

Fix
---

- Every pin on a side edge of the partition is on M4, ``fclk`` too
  (``flow/common/edge_pins.tcl``, ``flow/gather_way/pins.tcl``). Neighbouring
  pins keep a free track between them, and the pin script stops with FLW-0721
  when an edge is too short for that.
- The die height is whole rows and an odd number of half M4 pitches (122.04 um),
  so the M4 tracks lie 0.012 um inside both edges and an MX copy keeps the same
  track phase as an R0 copy.
- The top's channel is 6.024 um, 6 um and half an M4 pitch, so that the north
  pair's origin (134.064 um) is on an M4 track as well as the south pair's
  (6 um). ``place_macro`` then moves no copy.
- ``checks/floorplan_check.py`` now holds each side edge to one pin layer and
  the pin layer's tracks to the same distance inside the bottom and top edges.

On the placed database of the 149 x 142 um run (``base``, 01:42) the new
checks fail as they should::

   FAIL pin layer east edge: ['M4', 'M6'], one expected
   FAIL pin layer west edge: ['M4', 'M6'], one expected
   FAIL track symmetry M4: first track 0.012 um above the bottom edge, last 0.052 um below the top edge
   FAIL track symmetry M6: first track 0.016 um above the bottom edge, last 0.032 um below the top edge

A scratch session with a generated 127 x 122 um block, M4 pins only, showed
how ``place_macro`` moves a copy: each is raised to the next origin that puts
its pins on track, by less than one M4 pitch, whatever the height.

Result
------

The top run of 02:43 (``base``, build folder ``build/flow``) placed all four
copies of the 126.684 x 122.04 um partition where the floorplan asked::

   [INFO MPL-0035] Macro u_way0 placed. Bounding box (6.000um, 134.064um), (132.684um, 256.104um). Orientation R0
   [INFO MPL-0035] Macro u_way1 placed. Bounding box (189.684um, 134.064um), (316.368um, 256.104um). Orientation MY
   [INFO MPL-0035] Macro u_way2 placed. Bounding box (6.000um, 6.000um), (132.684um, 128.040um). Orientation MX
   [INFO MPL-0035] Macro u_way3 placed. Bounding box (189.684um, 6.000um), (316.368um, 128.040um). Orientation R180

Not checked
-----------

Nothing is routed yet, so whether the top reaches every M4 pin at two tracks'
spacing is open until detailed routing.
