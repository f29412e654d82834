Design review
=============

The plan was reviewed twice against the requirements, before design work and again later, and
the plan of release 1.2 once more against the interface document, the spare cell notes, the
sign-off configuration and the bench. The plan of release 1.3 was reviewed against the hold
buffer analysis of release 1.1, the locked limits, the integration notes, the sign-off
configuration and the flow. The plan of release 2.0, the 1.25 GHz grade, was reviewed against the
locked testbench, the RTL of the reduction, skid buffer and broadcast, both SDCs, the flow's
recovery and hold hooks and the timing of release 1.3's layout at 800 ps. Each finding below has its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Findings S1 and S2 come from the
second review, E1 to E5 from the review of release 1.2's plan, and F1 to F6 from the review of
release 1.3's plan, a new full layout of release 1.2's RTL for the same footprint, and G1 to G6
from the review of release 2.0's plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A leaf and its parent leave reset together. The leaf loads its configuration first and,
       holding two credits from reset, sends before the parent is configured. The parent drops
       those flits, and every later slot is off by six.
     - high
     - A sender's credits reset to zero. The receiver grants two only once the link is up at both
       ends (S1).
     - bench run ``test=staggered`` (staggered reset release, a child flit in the first cycle
       after reset)
   * - R2
     - B = 64 and a child at one flit per cycle. A bank's credit returned after its last read makes
       every batch wait a round trip, 64/74 of full rate.
     - high
     - Early credit return, bounded by the link's stated minimum latency (see S2 for its size).
     - protocol models (``make model``), and ``test=workload``, whose partners send at the
       minimum latency (1.000 flit per cycle)
   * - R3
     - B = 17 with eight matched-filter records then Gram records runs at about 28 cycles per 17
       flits.
     - medium
     - B from 32 to 64, with the floor derived in the specification.
     - bench run ``test=batch32`` (a Gram record straddles every batch boundary, 1.000 flit
       per cycle)
   * - R4
     - One queue entry is held for the five cycles of the refill loop, so four entries give 0.8
       flit per cycle.
     - medium
     - Depth derived from the loop and the early return (13 entries since release 1.1, S2).
     - ``test=workload`` sustained figure
   * - R5
     - Root with D = 6 and a downstream ready falling in cycle 10. As first stated, the registered
       local ready still admits flits in cycles 11 and 12, and seven flits must fit in six
       entries. The count is one flit too high. With a limit of one flit, the ready of cycle 12
       is decided from the occupancy of cycle 11, which already holds two, so only cycle 11 admits
       a flit and six arrive.
     - high, withdrawn
     - None needed. The room rule reserves exactly P + 2 entries, so D = 6 sustains full rate at
       the root and never overflows (:doc:`spec`, Skid buffer depth).
     - bench run ``test=skid_phases`` at D = 6 (peak 6) and in a bench-only build at D = 5
       (peak 5), ``make check-skid``
   * - R6
     - Software holds ``rst_n`` low for 16 cycles, and the fronthaul valid registers reset with it,
       losing about 19 samples.
     - medium
     - The fronthaul crossing has no reset.
     - fronthaul checker of every run, cycle-exact, through the core reset of ``test=scaling``
   * - R7
     - ``apb_presetn`` pulses alone, and nothing shows that the core runs on another configuration
       than the registers hold.
     - medium
     - RUNNING is readable, and STATUS shows pending whenever the two differ.
     - bench run ``test=mismatch`` (APB reset alone in mid-traffic, both copies and pending
       read back)
   * - R8
     - Child B sends a Gram record with a wrong header, 17 mismatches in 15 ns, and an APB-clocked
       counter sees one or two.
     - medium
     - Sticky bit and counter in the core domain, read through a snapshot handshake.
     - bench run ``test=mismatch`` (exact ``MISMATCH_COUNT``)
   * - R9
     - Tree R(A(C(G), D), B(E, F)) with scaling on every die and every diagonal entry 4000 gives
       6250 at the root, not a power-of-two fraction of 32000.
     - medium
     - None in hardware, since the requirements fix the datapath. The specification and the
       integration notes state the weighting rule, and equal weights need scaling at the root
       alone.
     - bench run ``test=scaling`` (ties and saturation, scaled and unscaled)
   * - R10
     - The outline computed at freeze from the synthesized area misses the scan flops, the clock
       tree and repair, and utilization comes out at 50 to 52%.
     - high
     - The outline is fixed from the first full pass's routed area.
     - utilization check on the routed design
   * - R11
     - Each child link has 566 pins, which do not fit on M4 beside a 93.6 um stack.
     - medium
     - Pins spread along the whole edge on M4 and M6, crossing the macros on M5 to M7.
     - floorplan check (pin sides and layers)
   * - R12
     - The 445 ps output budget taken against a clock insertion delay of about 300 ps.
     - low
     - Budgets count from the mean clock arrival. The clock tree bounds each port register's skew
       to the mean.
     - sign-off clocks check, and the skew report at the port registers
   * - R13
     - D chosen nearest the planned 50,000 cells would always be 8.
     - low
     - None. D is the requirements' sizing parameter and is set at its planned 6, the least depth
       that sustains full rate under the room rule, and nothing else is added to reach a size.
     - first synthesis count, root-role stall run
   * - S1
     - The parent leaves reset first and grants its two credits while the child is still in reset,
       so the child never sends and the tree hangs. In reverse, a parent reset alone grants new
       credits while the child still holds old ones, and takes a flit from the middle of a batch as
       slot 0.
     - high
     - Link levels in both directions. Credits are granted and counted only while the link is up,
       and either level falling clears the credits at both ends and flushes the receiver's store.
       Realignment after a link drop is a tree-wide core reset by software.
     - protocol message model with independent resets, bench run ``test=staggered``
   * - S2
     - Six queue entries hold five for the refill loop and leave one, so the credit leaves with at
       most one slot unread and the first write of the next batch comes 4 to 9 cycles after the
       last read. 128 flits take 131 to 136 cycles.
     - high
     - The link's minimum latency is stated as 7 cycles pin to pin. The receiver decides with up
       to nine reads left. Each queue had 5 + 9 = 14 entries in release 1.0. The read presented in
       the decision cycle counts in both the loop and the nine, so 13 entries suffice, and release
       1.1 has 13.
     - sequencer pipeline model at the depth bound and below it, ``test=workload`` sustained
       figure
   * - E1
     - The plan held STATUS bits 0 to 10 unchanged around every new test, but an accepted CONFIG
       write raises ``pending``, a core reset clears the core's sticky bits and an APB reset
       returns CONFIG to its default.
     - medium
     - Bits 0 to 10 are checked against :doc:`interface` around each test, not held constant.
     - bench run ``test=refused``
   * - E2
     - The new tests as an extra bench would not count at a release, so the release run would
       never simulate the new bit and its mutants would meet only masked STATUS reads.
     - high
     - The tests go into the bench's own runs, and every STATUS check holds bit 11 as well.
     - bench, gatesim, coverage and mutants of the release run
   * - E3
     - Destroying and rerouting the touched nets lets the router move neighbours and clock trunks,
       near the port registers with the thinnest hold margin, and the changed masks grow wider than
       the patch.
     - high
     - Only the change list's nets are routed, every other net's wires held as special wires. The
       frozen check's nets rerouted must equal the change list's nets, and the masks from V7 up
       are kept under ``layers``.
     - sign-off ``frozen`` check (23 nets rerouted, the 23 of the change list)
   * - E4
     - A byte-identity check of the rebuilt base had no committed digest to compare with.
     - medium
     - The SHA-256 of release 1.1's final DEF is committed in ``eco/``, and ``make eco-base``
       fails on any other.
     - ``make eco-base``
   * - E5
     - ``apb_pwdata[11]``, which the clear needs, has no cell on it in release 1.1 and is listed
       as an unread input.
     - medium
     - A spare buffer becomes its port buffer, its hold at FF is checked, and it leaves the
       unread-input list.
     - sign-off ``electrical`` and ``structure`` checks, ``make eco-paths`` (hold at FF)
   * - F1
     - A shorter clock path to the input port registers, cut by 20 ps at FF for about 3 ps of
       hold, moves the mean arrival of ``clk`` from 294 and 178 ps (SS and FF) to about 261 and
       158 ps. The die's neighbours are balanced to that mean, so every output would lose about
       20 ps of hold at the neighbour and every input about 33 ps of setup, and a new tree drifts
       even uncut (15 ps at SS from release 1.0 to 1.1).
     - high
     - The mean arrivals of ``clk`` and ``apb_pclk`` stay within 5 ps of release 1.2's, measured
       by the skew script on sign-off's parasitics, and a delay cell at the clock root can set them.
       The input port registers' clock path is only reported.
     - ``make clock-mean`` and ``make clock-mean-bad``
   * - F2
     - Hold margins set to the largest routing loss seen (9.1 ps on scan and stage paths) leave a
       scan step between gates that loses as much at about 0 ps, and the die times the block
       flat, where hold inside a block reads a few ps worse.
     - medium
     - Worst hold at FF and SS in both modes at least release 1.2's +6.8 ps. The hold repair stage
       on the routed layout repairs to 8 ps on the extracted wires.
     - sign-off ``slack`` check, hold at FF and SS in both modes
   * - F3
     - The integration notes give the die the rest of the 3% IR budget after the block's 1.13%
       (``VDD``) and 0.96% (``VSS``), so a new layout at 1.30% would pass the block's limit and
       put the die over 3%.
     - medium
     - The block's static IR drop stays at most release 1.2's on each rail.
     - sign-off ``ir`` check, figures against release 1.2's in the release record
   * - F4
     - The frozen check skips supply pins and reads no LEF, so a new grid that moved the M9
       ``VDD`` and ``VSS`` shapes, or new obstruction layers, would pass every check while the
       die's LEF changed.
     - medium
     - ``scripts/lef_summary.py`` compares the new LEF with release 1.2's summary (size, every pin
       with its shapes, the supply shapes and the obstruction layers).
     - ``make lef-check`` and ``make lef-check-bad``
   * - F5
     - A hand-off ``shift`` SDC with ``scan_en`` free, while sign-off holds it at 1, times paths
       that no sign-off closed and either fails the views' read-back or ships constraints that
       sign-off never saw.
     - medium
     - If adopted, the change goes into sign-off's own ``shift`` SDC. With ``scan_en`` free every
       register is timed with the kit's Liberty and the slacks close, but its crossings between
       the two clocks need a bound of one shift period, 10 ns, and the specification bounds every
       ``set_max_delay`` at 0.889 ns. With a false path in place of that bound, sign-off's
       ``constrained`` check finds the crossings unbounded. ``scan_en`` therefore stays at 1,
       and the gate arcs stay unconditional in the read-back.
     - ``runs/shift_01.rst``: the early sign-off run of CI on the trial (``sdc`` failed) and run
       ``so_shift2`` (``constrained`` and ``exceptions`` failed)
   * - F6
     - The plan offered a bench case for the two surviving hand-made mutants of the
       ``config_refused`` set term, but the bench is locked and no legal transfer tells them
       apart.
     - low
     - A short property proof under the APB protocol's rules, seen to fail with one rule dropped.
     - ``make check-status-refused`` and ``make check-status-refused-bad``
   * - G1
     - The plan allowed the uplink's fifth cycle for the reduction. At the root R3 feeds the skid
       buffers directly, so a stage between R2 and R3 shows a root flit at the downstream ports in
       cycle 5. The locked bench's root limit is 4 cycles, P rises from 3 to 4, the ready limit
       D - P - 2 falls to 0 at D = 6 (0.501 flit per cycle), and full rate would need a skid peak
       of 7 against the bench's 6.
     - high
     - No change of cycle behaviour. The reduction is closed by the clock tree, placement and cell
       choice within its stage.
     - The locked bench's root and workload runs (CI's function group), and the grade's setup at
       SS in the sign-off runs of ``scrubbird_1g25``
   * - G2
     - The threshold voltage recovery stage kept a 35 ps floor and stopped the flow on any path
       under it that held no recovered cell. At 800 ps release 1.3's layout enters the stage near
       -48 ps, so even a closed layout would stop unless every path kept about +40 ps.
     - high
     - The floor is 4% of the grade's period (32 ps at 800 ps). Endpoints under the floor before
       any swap are left alone, and the stage fails only on a path that its own swaps pushed under
       the floor or made worse.
     - The grade's full flow (``route_10``, 178 endpoints under the floor before the swaps, none
       failed) and the stage's round lines in its record
   * - G3
     - The plan gave the downstream readies 328 ps inside the block (418 ps for the detector). The
       input delay counts from the reference's late arrival and the capture flop sees its early
       one, so OCV on the insertion delay (46.6 ps at SS) stays. With the driver (21.4 ps) and
       setup (18.0 ps), 242 ps remain (about 332 ps for the detector), against 284.2 ps on release
       1.3's layout, which includes a 33.7 ps hold buffer at a D pin with +45.2 ps of hold at FF
       without it.
     - high
     - The budgets are restated in the specification. A layout of the grade repairs setup on these
       paths against the 800 ps clock, and the hold buffer is not placed where the pin keeps its
       hold.
     - The grade's setup at SS on every ``*_dn_ready`` endpoint, and hold at FF
   * - G4
     - The plan gave ``test_mode`` and ``rst_n`` buffer trees for their bounded ``shift`` paths.
       Those pins drive only a few cells, and the paths start at the reference's arrival
       (315.6 ps) and spend 463 to 483 ps in reset and read-data logic, so 18 endpoints stay about
       19 to 23 ps short at 0.800 ns.
     - medium
     - No buffer tree. The bound is kept at the grade's period, and the layout's repair sees these
       paths in the flow's SDC, which also bounds ``test_mode`` and the reset pins.
     - The grade's ``shift`` setup at SS and sign-off's exceptions and constrained checks
   * - G5
     - The plan's breakdown left out 21 input-port endpoints (``fh_in_valid`` into the fronthaul
       stage gates, ``loc_in_valid`` into ``loc_in_ready``, the child links' ``flit_r1``,
       ``par_dn_flit``), down to -36.2 ps at 800 ps on release 1.3's layout.
     - low
     - Each is repaired at its cause by the grade's layout, which places and sizes against the
       800 ps clock.
     - The grade's setup at SS
   * - G6
     - Release 1.3's VSS drop scales to about 0.92% at 800 ps against the 0.96% share, before any
       LVT or added cell, and 889 ps was typed in the SDCs, the own checks and the recovery hook.
     - low
     - The grid keeps release 1.3's straps over the banks, and the recovery stage keeps RVT where
       setup allows. Every period-derived figure follows ``design.json``'s period of ``clk``.
     - The grade's IR figure, and the own checks' bench runs at 0.8 ns
