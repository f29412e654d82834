drc_02: sign-off's DRC on 13 further draws of windows of release 2.0's layout
==============================================================================

Sign-off's ``drc`` check cuts the die into 26 by 17 windows (9.903 by 9.466 um, 442 in all) and
runs the kit's deck on 89 of them; ``--seed`` draws another 89. The final GDS of ``route_13``,
release 2.0's layout (final DEF SHA-256 ``aa222e68abdebd48...``, the same in ``signoff_11`` and
in the release run ``release_2_0``), was judged in the working build. Seeds 2 to 14 each ran,
one or two at a time, beside other runs::

    signoff run signoff/scrubbird_1g25.toml --only drc --seed N -j 4 --out build/drc_sN

Every draw passed: ``PASS  drc  3 of 3 items passed``, with no judged marker and 51,776 to
54,883 markers in 14 or 15 rules that stock blocks break too, which sign-off does not judge.
Each check took 911 to 1,260 s. Seeds 15 to 42, which ``drc_01`` also ran on release 1.3's
layout, were not run: the session's time went to the release run.

``make drc-windows`` mapped ``signoff_11``'s draw and seeds 2 to 14 (14 draws, 12 minutes). The
union is 304 of the 442 windows (``#`` checked, north at the top, column 0 at the west)::

    16 #...###########.#####.....
    15 ..###########.#.#####..#..
    14 #..###########..########..
    13 ##########..#.#.##########
    12 ...#########.#.#######.#..
    11 ...#########.##########...
    10 ...#..#######.#########..#
     9 ..#####################..#
     8 ..############.########...
     7 ...####################...
     6 #..########.###########...
     5 #..############.########..
     4 ...##########.#########...
     3 ..##.########.#...######..
     2 ..#.....#..#.....#######..
     1 ...#........##.#..######..
     0 ..###..#...#.#..#.######..

Straps over the banks
---------------------

The 46 M7 supply straps over the banks (12 over each of child A's banks, 11 over each of child
B's, added in release 1.3, ``runs/ir_01.rst``) each cross 6 windows of one column. ``make
drc-straps`` sets them against the map: 97 of their 276 windows were checked, and 37 straps lie
in at least one checked window.

=====================  ======  ==========================  ======================
Bank                   Straps  Straps in a checked window  Strap windows checked
=====================  ======  ==========================  ======================
``u_child_a.u_bank0``  12      8                           24 of 72
``u_child_a.u_bank1``  12      12                          28 of 72
``u_child_b.u_bank0``  11      6                           20 of 66
``u_child_b.u_bank1``  11      11                          25 of 66
=====================  ======  ==========================  ======================

``build/checks/drc_straps.txt`` lists each strap with its column, lines and checked windows.
The four straps of child A's bank 0 in column 1 (x = 11.26 to 19.36 um) and five of child B's
bank 0 lie in windows that no draw took, and hold no DRC result. On ``drc_01``'s union of 40 draws of release 1.3's layout,
143 of the same 276 windows were checked.

Not checked
-----------

138 windows were not drawn. Most lie along the south edge (lines 0 to 2), over the banks
(columns 0 to 2 and 23 to 25) and at the north-east corner. The banks are black boxes with their
LEF pins only, so the deck checks the straps and the wires over them, not the SRAMs.
