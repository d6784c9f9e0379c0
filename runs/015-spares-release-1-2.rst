Run 015: release 1.2 spare cells, placement and first routes
============================================================

Built from the 1.1 final database of run 014 in the project's build folder,
8 threads for routing, 4 for placement.

Placement
---------

``flow/spares_place.tcl`` placed 87 groups of 18 cells::

  spares: 75 grid anchors            (first run, room for three groups)
  Error: no room for a spare group within reach of the logic cell at 1723200 1275750
  spares: 87 anchors, 12 extra, 2 in dense logic
  spares: 87 groups, 1566 cells placed
  spares: 435 tie nets
  spares: 101 clock leaves gain a spare flip-flop
  eco access: 789 new cells moved, 60 left where their pins are covered
  spares access: 6 spares left where their pins are covered
  spares: worst distance from a logic cell to a spare 102.6 um, 0 cells beyond 125 um

The first attempts stopped because a block of registers near (1,700, 1,300) um
is packed to 94% over 260 um and 99% at its centre, so no point within the
planning radius had room for a group. Anchors there now need half a group's
width of free row within 25 um, and the group spreads wider. A first clock
pass also put seven flip-flops on tree nets that feed further buffers; leaves
are now nets that feed registers and the tree's dummy loads only.

The spare rules of the floorplan check pass on the placed database (87
complete groups, none over a macro, in the keep-out or in the pad ring,
inputs tied, outputs open, at most seven loads on a tie).

Routing
-------

The first global route overflowed by 17 at the edges of the macro channels
(capacity 0 where a GCell straddles a macro edge), and the stage now takes
``-allow_congestion``. The detailed route then stopped improving::

  Completing 100% with 860 violations.   (0th iteration)
  Completing 100% with 81 violations.    (5th iteration)

  marker types in spares_drc.rpt: Short 72, Metal Spacing 9

Of the 81 markers, 76 lie on spare cells, 60 of them on 28 of the 174 spare
flip-flops, between a new clock-leaf or tie wire and a held wire. A fresh pin
access finds no access point near a held wire except on the six spares that
the access step left covered, so the router is blocked on the way out of the
pin rather than at the access point. Flip-flops with markers have 10.5 held
Metal2 shapes over them on average, the others 6.7.

The routing stage now moves each spare under a marker to the free place
within 40 um and ten rows that has the fewest held Metal2 shapes over it and
no access point near a held wire, and routes its nets again, for up to three
rounds. That version had not completed a run when this record was written.

======================  =============  =============
Figure                  1.1 (run 014)  1.2 (run 015)
======================  =============  =============
spare groups            0              87
spare cells             0              1,566
tie nets                0              435
clock leaves changed    0              101
detailed-route markers  0              81 (open)
======================  =============  =============

Not run: GDS, views, sign-off and own checks of 1.2.
