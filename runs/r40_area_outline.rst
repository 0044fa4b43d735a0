r40: outline and floorplan of the area-recovery revision
========================================================

The area-recovery revision must fit the base function in a die of at most
3.43 mm2 (90% of the base's 3.81 mm2), 1.5 to 1.7 times as wide as it is tall,
with the same six macros, pin edges and pin order, and the same power grid fed
from the east and west edges. Before any RTL change we laid the base netlist
out in candidate outlines up to global route, to choose the floorplan on
routability and timing. Cell area is being reduced separately, so the cell
area at global route is given only for comparison.

Outline
-------

The floorplan snaps the core to strap pitches (20 rows, 120 sites) and puts
the macro rows' top edges near the routed offset above the 6.9 um grid. At 51%
utilization on this netlist the die comes out 1,466 or 1,480 um tall for
aspect settings from 1.52 to 1.6, so the only free choice is the width
(2,228 or 2,283 um). The logic band between the macro rows is then 540 to
554 um tall, against 630 um in the base, and carries the same filter.

The first trial (c0, ``build/area``) kept the base floorplan rules and stopped
on 38 gcell edges over capacity, all horizontal, at x 1,497 to 1,560 um and
y 462 to 745 um. There the south macro row ends (1,556 um) and the carrier
region, 746 um wide at 0.6 of the band height, begins (1,527 um). Most nets
on those edges belong to filter taps 7, 15, 17 and 18 and to repair buffers:
the filter's last taps were placed in the band above and below the region,
and their nets back to the rest of the filter cross the band at the row ends.
In the base the region begins 244 um east of the rows.

Candidates
----------

Each candidate ran ``make grt`` on the base RTL in its own folder under
``build/h_outline``, with a settings file that read the revision's settings
(then ``target_utilization 0.51`` alone) and set the values below. Every
candidate has six macros, two rows of three, flush with the north and south
core edges, and the base's placement density (0.44), corner density (10%),
region density (0.40) and routability target (0.75).

* c0: the base rules at 51% (``build/area``).
* c1: facing macro pairs with 27.6 um channels, aspect 1.52.
* c2: c1 with the carrier region at 0.8 of the band height.
* c3: c1 with the monitor in a region of its own along the band in the
  north-east corner, the register file in one in the south-east corner (both
  at 0.40), and the carrier region without the monitor.
* c4: c3 with the carrier region at 0.8 of the band height.
* c5: c1 with the carrier region at 0.9 of the band height.
* c6: c2 at aspect 1.6.
* c7: c6 with the full tracks of met3 and met4 in global routing.

The floorplans, with the carrier region's size, the gap from the macro rows'
east end to its west edge, and the use of the core corners east of the rows
(the base's 10% density limit, or the strips of c3 and c4):

=========  =================  =====  ======  ====  ====  =============  ====  =======
candidate  die (um)           mm2    aspect  band  rows  carrier        gap   east
                                             (um)  end   region (um)    (um)  corners
                                                   (um)
=========  =================  =====  ======  ====  ====  =============  ====  =======
base       2449.04 x 1555.84  3.810  1.574   630   1556  638.5 x 378.1  244   10%
c0         2283.44 x 1466.08  3.348  1.558   541   1556  746.1 x 323.7  -29   10%
c1         2228.24 x 1479.68  3.297  1.506   554   1459  727.7 x 331.8  32    10%
c2         2228.24 x 1479.68  3.297  1.506   554   1459  547.9 x 440.6  211   10%
c3         2228.24 x 1479.68  3.297  1.506   554   1459  577.8 x 331.8  181   strips
c4         2228.24 x 1479.68  3.297  1.506   554   1459  435.2 x 440.6  324   strips
c5         2228.24 x 1479.68  3.297  1.506   554   1459  485.3 x 497.8  274   10%
c6, c7     2283.44 x 1466.08  3.348  1.558   541   1459  561.7 x 429.8  253   10%
=========  =================  =====  ======  ====  ====  =============  ====  =======

The results. Overflow is the number of gcell edges over capacity in the first
global route and in the final one (the stage's own count, on which it stops).
Slack is the worst setup slack at ss in the functional mode, in ns, at
placement, after the clock-tree stage and after the global-route stage's
repair. Cell area is the movable area at the end of the global-route stage
(DPL-0007), and utilization counts it with the taps and macros over the core.

=========  ===========  =====  ======  ======  ==========  ===========
candidate  overflow     place  cts     grt     cell area   utilization
                                               (um2)
=========  ===========  =====  ======  ======  ==========  ===========
base       0 / 0        -2.51  +0.502  +0.554  461,296     46.5%
c0         36 / 38      -3.05  +0.528  +0.473  478,934     53.4%
c1         17 / 21      -3.97  +0.582  +0.524  465,285     53.7%
c2         5 / 2        -2.75  +0.686  +0.340  458,443     53.5%
c3         535 / 965    -4.47  +0.219  -0.296  486,589     54.4%
c4         1303 / 1054  -3.92  +0.529  -0.703  489,118     54.5%
c5         5 / 6        -2.28  +0.524  +0.299  458,098     53.5%
c6         3 / 3        -2.88  +0.695  +0.380  471,407     53.1%
c7         0 / 0        -2.88  +0.695  +0.738  476,871     53.3%
=========  ===========  =====  ======  ======  ==========  ===========

Facing pairs (c1) shorten the macro rows by 97 um and make the band 14 um
taller, but the carrier region still began at the row ends, and the overflow
stayed there (x 1,435 to 1,476 um). The worst paths at placement are the
slot-phase selects into the tap products, as in the base, in every candidate
but c5, whose worst path is the sequencer's dwell counter.

A taller carrier region (c2, c5, c6) is narrower and begins 210 to 275 um east
of the row ends, so the filter ends at the region's west edge and fills the
band's full height there. The overflow fell to two to six edges, each one
track over at another place (c6: two in the filter band at (635, 952) and
(1415, 690) um, one vertical edge at (1456, 994) um beside the left-edge pins
of the third north macro). Placement slack improved by 1.1 to 1.7 ns over c1.

The corner regions (c3, c4) failed. Their strips along the band are as wide as
the corners (752 um). Repair added 21,000 um2 of cells in c3 over c1 and
31,000 um2 in c4 over c2, most nets on the overflowed edges at the row ends
belong to repair buffers, and the tightest area (131 and 132%) lies at the
south-east macro corner, where the register file's strip begins. We did not
trace which of the strips' nets were buffered. The router counted 1,156 and
1,442 edges over capacity where the stage counted 965 and 1,054. Run r20 found
the same kind of overflow when filter cells were let into the corners. These
two candidates ran with a trial form of the placement script that was not
kept.

c6 and c7 differ only in global routing. From their logs::

    c6  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    c7  [INFO GRT-9011] Tightest area (1945.8, 662.4) (1973.4, 690.0) um: 115% of what detailed routing can fill; 1.6% of the die is above 100%.
    c7  grt: 0 gcell edges over capacity

We routed c7 in detail (``make route``)::

    route: 0 router violations, 0 antenna violations
    route: func_ss_100C_1v60      setup wns   0.825 tns     0.000
    route: func_ff_n40C_1v95      hold  wns   0.105 tns     0.000

Choice
------

The revision takes c7 (``flow/settings_area.tcl``): aspect 1.6, facing macro
pairs with 27.6 um channels, the carrier region at 0.8 of the band height, and
met3 and met4 on their full tracks in global routing. The die is 2,283.44 x
1,466.08 um (3.348 mm2, 87.9% of the base), aspect 1.558.

* c2 and c6 route alike, but by the floorplan's sizing a netlist a fifth
  smaller would come out at an aspect of 1.48 with the setting at 1.52, below
  the outline's range, and at 1.52 with the setting at 1.6. The revision's cell area will fall, so the aspect
  margin decides.
* c5 placed best (-2.28 ns) but overflowed on six edges and kept the least
  slack after the global-route repair (+0.299 ns).
* The remaining overflow of c6 is of the kind that the speed grade, the spare
  base, the low-power revision and the 2-kilobyte derivative met, and the same
  setting cleared it here with a clean detailed route.

The soft-symbol pins spread over the region's height, so with the region at
0.8 of the band the 26 pins stand 16.63 um apart, against 12.47 um in c0, in
the released order. ``flow/settings_area.tcl`` sets exactly the values of c7,
and a build of the base netlist with that file as its settings gave c7's
figures through global routing. Its picture, placed
and routed on the base netlist, is ``doc/layout_area_trial.png``, made with
``flow/picture.py`` from c7's final DEF with the carrier, error, monitor and
output units in orange.

The placement script is unchanged. The base rebuilt from this tree in
``build/h_base_check`` (``make route``) to a final DEF whose sha256 starts
with 8cf55710, the released base.

Not checked
-----------

* The revision's own RTL: every figure here is on the base netlist. By the
  floorplan's sizing at 51% and aspect 1.6, the die stays as chosen for a
  cell area up to 15% smaller and becomes 2,228.24 x 1,466.08 um (aspect
  1.52) at 20% smaller.
* Each candidate ran once. Differences of a few single-track edges, and slack
  differences of about 0.2 ns, lie within the spread that small changes gave
  in runs r12 and r20.
* Sign-off, IR drop, the floorplan check (``make check-floorplan``) and timing
  with sign-off's parasitics, on any candidate.
* Macro arrangements other than two rows of three, a third macro left
  unmirrored, and units in the east corners placed other than in strips
  along the band.
