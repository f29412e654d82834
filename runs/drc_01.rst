drc_01: sign-off's DRC on 40 draws of windows of release 1.3's layout
=======================================================================

Sign-off's ``drc`` check cuts the die into 26 by 17 windows (9.903 by 9.466 um, 442 in all) and
runs the kit's deck on 89 of them. ``--seed`` draws another 89. The final GDS of ``route_09``
was judged in the working build that ``signoff_08`` judged, whose DEF is byte-identical to that
of ``release_1_3`` (SHA-256 ``769ed5be53a975e8...``). Seeds 2 to 42 each ran, two at a time::

    signoff run signoff/scrubbird.toml --only drc --seed N -j 7 --out build/drc_sN

Every draw passed: ``PASS  drc  3 of 3 items passed``, with 0 judged markers, 0 wires or cells
of the database missing from the GDS, and 51,682 to 55,626 markers in 14 to 16 rules that stock
blocks break too, which sign-off does not judge. Each check took 574 to 656 s.

``make drc-windows`` maps each window file to its window (``scripts/drc_windows.py``, refused a
file holding two windows' shapes in ``make drc-windows-bad``). It ran on ``signoff_08``'s draw and
seeds 2 to 40. Seeds 41 and 42 also passed, but the map of all 42 folders stopped at its 600 s
time-out and is not given. The union of the 40 mapped draws is 363 of the 442 windows
(``#`` checked, north at the top, column 0 at the west)::

    16 ##########.#####.#.......#
    15 #..#######################
    14 ##.###########.###########
    13 ##########################
    12 ...#####################..
    11 ...######################.
    10 ...####################..#
     9 #.#####################.##
     8 ..######################.#
     7 ...####################..#
     6 #..#######.############.#.
     5 #..#####################.#
     4 ...####################..#
     3 ####..###########.########
     2 ..##.#...######.#########.
     1 ..####...##.##.#..########
     0 ..###..##.####..#.#######.

Not checked
-----------

79 windows were not drawn. Most lie over the SRAM banks (columns 0 to 2 and 24 and 25, lines 3
to 12), where the SRAMs are black boxes with their LEF pins only and the M7 straps over the
banks run, and along the south edge (lines 0 to 2). The draw seldom takes them, so more seeds
add few. They hold no DRC result.
