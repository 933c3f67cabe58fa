Design review
=============

The plan was reviewed against the requirements before any design work. Each
row below is a fault shown by a concrete case worked step by step through the
plan, with the fix that went into ``doc/plan.rst`` (or the reason for none)
and the test or run that covers it. Rows R1 to R12 come from that review. Rows
R13 to R18 were found later, in a second reading of the plan against the
interface, and each of them changed the architecture. Where the built design
answers a row in another way than the first fix, the row gives the fix as
built (R3 and R10). The bench runs are those of the top-level testbench,
named by their ``+test`` argument, and all of them pass.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - serious
     - A restore reloaded the top's free counts from the snapshot, so commit
       frees that arrived after the branch, or in the restore cycle, were
       lost. With about 20 cycles from rename to resolve a tile lost about 20
       counts per mispredict, its count ran down to nothing while its real
       free list was large, and rename hung.
     - Separate allocation and free counters for each tile. A checkpoint
       saves only the allocation counters, so a restore never takes back a
       free.
     - ``+test=directed``, with frees during a branch window and in the
       restore cycle, then a drain after which ``FREE`` of every tile matches
       the reference model. Also ``+test=random`` (seeds 1 and 2). All pass.
   * - R2
     - serious
     - Sources looked at the copy bitmap from before the group. With x7 in
       clusters 3 and 1, slot 2 (cluster 5) writes x7 and slot 6 (cluster 1)
       reads the stale copy in cluster 1.
     - The latest earlier writer in the group decides, and only a source
       without one reads the map. Copies are shared by register, version and
       cluster.
     - ``+test=directed`` with both variants of the case, and
       ``+test=random`` (seeds 1 and 2) with dense dependences in the group.
       All pass.
   * - R3
     - serious
     - Checkpoints 2 and 5 live, tag 41 allocated after branch 5. Restore 5
       returns 41 but vector 2 keeps it, so a later restore 2 frees 41 while
       it is in use and two values share it.
     - The free tags sit in a circular queue, allocated in program order,
       and each checkpoint saves the queue head. A restore moves the head
       back to the saved head, which returns exactly the tags allocated
       after the branch. A nested restore only moves it further back, so
       there are no allocation vectors to clear, and the tail never reaches
       the saved span because commit never frees a tag allocated after a
       live branch. The first fix cleared vector ``k``'s bits from every
       other vector.
     - The restore runs of the bench: ``+test=directed``, with the younger
       branch restored first and then the older, ``+test=mispredicts`` and
       ``+test=random`` (seeds 1 and 2), with the reference model's check
       that every tag is in exactly one place. All pass.
   * - R4
     - serious
     - Stale copies kept their tags until the next local write. With four
       copies a group into the same four clusters a tile ran out of tags and
       the rate fell to about 6 a cycle.
     - Eager release. Every holder of the old value pushes its tag into a
       release queue, the renamed operation carries the old copy bitmap, and
       commit frees are a count for each cluster. The partial map grows to 20
       read ports.
     - ``+test=workload`` with the copies sent to the same four clusters
       every group, printing ``FIGURE renamed_per_cycle``, which must be at
       least 8. It passes with 8.000 (``runs/bench.rst``).
   * - R5
     - moderate
     - Checkpoints were freed when their branch committed, so a branch that
       resolved early but committed late held its checkpoint. With commits
       lagging 18 cycles the rate fell to 7.1 a cycle.
     - A correctly resolved branch releases its checkpoint by ID on the
       ``release_*`` ports, two a cycle in any order, and an age matrix
       orders the checkpoints for restores.
     - ``+test=workload`` with a commit lag of 18 cycles, longer than the
       checkpoint count, and the unresolved branches below it. It passes.
   * - R6
     - serious
     - Copy cap 1 and an instruction at slot 0 with two remote sources. The
       cut fell at slot 0 and the group was held for ever.
     - The copy cap never cuts the first valid instruction of the held group.
       Written values outside 1 to 4 are clamped.
     - ``+test=ring``, with cap 1 written in mid-traffic and two remote
       sources at slot 0, and writes of 0 and 7 read back as 1 and 4. It
       passes.
   * - R7
     - serious
     - The Johnson divider rests with two phases high. When ``scan_en`` rose,
       the clock muxes in four tiles switched from low to high and clocked
       their flops while the enable was still settling, which destroyed the
       captured response.
     - All phases rest low while ``scan_en`` is low and start from their own
       falling edge. The divider is non-scan and held in reset outside shift.
       The tester parks the clocks low at every ``scan_en`` change. R14 and
       R17 complete this fix.
     - Scan shift simulation on the netlist through the clock muxes, capture,
       shift and capture again, with an assertion that no mux output pulses
       while ``scan_en`` changes (``runs/scan_shift.rst``), which passes on
       the routed netlists of both levels.
   * - R8
     - moderate
     - A decode transfer in the same cycle as a restore was renamed on the
       restored map, though it came from the mispredicted path.
     - The group of the restore's own cycle is dropped, and RS0 empties RN0,
       the skid and RN1.
     - ``+test=directed`` with a transfer in the restore cycle, which
       passes. The outcome is stated in the interface.
   * - R9
     - moderate
     - The copy cap lived in both clock domains, so after a reset of one
       domain alone the ring read 4 while RN2 still cut at 2, or the reverse.
     - The cap lives only in the ``clk`` domain and the ring reaches it
       through the handshake.
     - ``+test=reset_core`` and ``+test=reset_ring``, each in mid-traffic
       with the cap at 2, checking the value read back and the copies a
       group. Both pass.
   * - R10
     - serious
     - In a 24 um spine the top's checkpoint wires, the spine word and the
       counts came to about 1,145 east-west nets at the edge of the storage,
       against about 615 usable M4 and M6 tracks.
     - The spine was sized at about 40 um from its wire count and is 70 um
       as built, which makes the die 598 x 196 um (plan, "Spine height").
       The top is placed at a target density of 0.30, which spreads the
       global map and its checkpoint storage along the spine. Storage held
       in regions by register was tried and made the overflow far worse.
     - The first top global route at 40 um overflowed by about 63,000 tracks
       on M4 and 69,000 on M6, so the spine grew to 70 um
       (``runs/floorplan.rst``). At 70 um, against the capacity that the
       router holds back for detailed routing, route-10 left 361 tracks on
       M4 and 82 on M6, and at 16 checkpoints route-11 leaves 79 and 17 and
       route-12 168 and 34 (``runs/spine.rst``), with no router violation.
       Open.
   * - R11
     - moderate
     - One checkpoint a group cut every group at its second branch, so code
       with branches at slots 3 and 7 renamed 4 a cycle.
     - Superseded by R15. The first answer was none, to save the second set
       of snapshot write ports, but the block now takes two checkpoints a
       part.
     - ``+test=branches`` with two branches a group, as for R15.
   * - R12
     - moderate
     - With the restore passed through the spine word register, the tiles
       reloaded in ``t+3`` and a third cycle of dispatch outputs carried
       dropped groups.
     - RS0 drives the tiles' restore inputs directly, beside the spine word.
       The top clears dispatch valid in ``t+1`` and ``t+2``, and the tile
       drops the part of its reload cycle.
     - ``+test=directed``, checking that no dispatch valid is set in ``t+1``
       to ``t+3`` after a restore and that every tile has reloaded by
       ``t+2``. It passes.
   * - R13
     - serious
     - A restore of ``k`` freed only the younger checkpoints. If the core
       never released the mispredicted branch's own checkpoint, each
       mispredict leaked a slot and 16 mispredicts hung the block. If it did
       release it later, the release could free a slot already reused.
     - The restore frees ``k`` with every younger checkpoint, and the core
       never releases a checkpoint that a restore freed.
     - ``+test=mispredicts``, with more than 16 mispredicts in a row, each
       checkpoint reused, with no hang. It passes.
   * - R14
     - serious
     - The Johnson divider always has two phases high, so shift could not end
       with all phases low and with the same number of pulses on each phase.
       Either the muxes switched on a high input or a chain lost a bit.
     - The divider is a ring of four non-scan flops passing one token.
       ``scan_run``, a new input synchronized to ``test_clk``, admits a new
       token only while it is high, so the last token completes its round and
       all phases rest low.
     - ``+test=shift`` (equal pulse counts, phases 1.25 ns apart in order,
       all low when ``scan_en`` falls), which passes, and the scan shift
       simulation, which passes on the routed netlists.
   * - R15
     - moderate
     - A full group with two branches renamed at half rate, because only one
       checkpoint could be taken a part.
     - Two checkpoints a part. The snapshot write ports are doubled in the
       top and every tile, each write taking the map version after its own
       branch. The cut moves to the third branch, and groups with three or
       more branches still run slower (plan, "Rate").
     - Superseded by checkpoints by group (R19 to R29). The two-branch run
       passed with 8.000 on the RTL of commit ad5da21 and has since given
       way to ``+test=branches``.
   * - R16
     - serious
     - A ring access while the core domain was in reset sent a request that
       was never acknowledged, so the node stayed busy and refused every later
       access.
     - The node sees the core reset through a synchronizer and refuses
       accesses during it with status bit 1. A request already pending is
       answered as refused by the core side, so the node never stays busy. The frame
       grows to 11 bytes with read data and a status byte.
     - ``+test=reset_core``, in which an access during the reset is refused
       and accesses and transfers in the first cycle after it behave as the
       interface states. It passes.
   * - R17
     - serious
     - Only ``clk`` was parked at ``scan_en`` changes. The ring registers are
       behind clock muxes too, so a high ``ring_clk`` at the change gave them
       a glitch.
     - ``clk`` and ``ring_clk`` are both held low from before every
       ``scan_en`` change until it has settled.
     - The rule is part of the shift protocol in the interface. The check is
       in the scan shift simulation, which asserts it at every ``scan_en``
       change and passes on the routed netlists.
   * - R18
     - moderate
     - The scan ports were timed against divided clocks that did not reach
       the boundary, and the divider's start can move by one ``test_clk``
       cycle, so the tester could not know which phase edge a port followed.
     - The four phases leave the top on ``scan_clk[3:0]``, and each scan port
       is timed against the phase of its chain.
     - The ``scan_clk`` outputs, and the top's shift-mode constraints, which
       time every scan port against the ``scan_clk`` pin of its chain's
       phase. The clock tree stage delays each ``scan_clk`` output to the
       middle of its phase's registers, and in run scanclk-1 every scan port
       meets setup and hold at SS and FF, with 30 ps of hold at worst in the
       sign-off command's timing (``runs/scan_clocks.rst``).

The review also worked through and found sound the reset free counts (61 and
60), decode to dispatch in 5 cycles and restore in 2, the tile's area and its
1.8 to 1 outline, the pin counts on both south edges, the spine hop of about
300 um at the slow corner, the I/O budgets, chains of at most 800 flops,
shift paths between phases, shift power below functional power, the IR split
of 0.6% and 1.8%, and the size of each level against the sign-off command's
capacity. The finding on shift power did not hold: with every scan flop
toggling the block draws 145 mW at TT in shift, about three times the
workload's power, and the first top grid missed its drop share in shift by
a factor of five. The plan's revision after the first full pass rebuilt the
top grid for that current (``runs/power_grid.rst``), and the top now meets
its share in shift at 1.75% (run own-5). The tile's pin count has since grown with the interface to 664, of
which 646 are on the south edge, and still fits (plan, "Pins").

Every bench run passes on the RTL of checkpoints by group at commit
c598439 (``runs/bench.rst``): ``workload``, ``random`` with seeds 1 and 2,
``directed``, ``ring``, ``reset_core``, ``reset_ring``, ``shift``,
``checkpoints`` and ``mispredicts``, and the runs named in rows R19 to R29
below. The scan shift simulation passes on the routed netlists of both levels
(``runs/scan_shift.rst``), which completes the cover of rows R7, R14 and
R17. The spine of row R10 routes with no violation, but still overflows
against the global router's derated capacity (run route-8).

Checkpoints by group
--------------------

The change to one checkpoint a part with saved per-slot updates was reviewed
three times: the plan's revision (R19 to R22), the specification's own
detail of it (R23 to R26) and the decisions that followed the first attempt
to lay it out (R27 to R31). The bench runs named here are written from the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - R19
     - serious
     - With one allocation vector a checkpoint, a restore to a middle slot
       either freed a tag of an earlier slot of the part, which the replay
       maps again, or never returned a tag of a later slot. Part P has tag
       40 at slot 1, a branch at slot 3 and tag 41 at slot 6: a restore to
       (P, 3) freed 40 or kept 41, and the top's count and the tile's free
       list drifted by one tag a restore.
     - The free list is a queue of free tags. A checkpoint saves the head
       from before its part, and a restore to slot ``s`` sets the head to
       that plus the tile's allocations in slots 0 to ``s`` and drops the
       prefetched tags. The release-queue tail and the allocation counters
       follow the same rule.
     - ``+test=mispredicts`` (24 mispredicts in a row, every slot
       restored) and ``+test=slots`` (a part with a branch in every slot,
       restored from slot 7 down to 0), with the model's check after every
       restore that every tag is in exactly one place and the top's free
       count read through the cut. Both pass on commit c598439.
   * - R20
     - serious
     - Part P with branches at slots 2 and 5, a younger part takes tag 33.
       A restore of (P, 5) returned 33 and left P live for slot 2, then a
       restore of (P, 2) returned 33 again while a prefetch register held
       it.
     - The head only moves back: the second restore sets it to the saved
       head plus slots 0 to 2, which returns only what was allocated since.
       Prefetched tags are dropped at every restore.
     - ``+test=slots``: a restore of a later slot, a younger part, then a
       restore of an earlier slot of the same part, with the exactly-one-
       place check and the top's count of tile 1 read through the cut. It
       passes on commit c598439.
   * - R21
     - moderate
     - The saved updates (about 128 bits a checkpoint in the top and 120 to
       190 in a tile) grow the block by tens of thousands of cells at 16
       checkpoints.
     - ``CHECKPOINTS`` is set again from the change's synthesis. At 16 the
       block places about 294,000 cells, 13% under 340,000, and nothing is
       added to reach it (plan, "Size").
     - Synthesis and placement of the change, with the counts in
       ``runs/synthesis.rst``.
   * - R22
     - minor
     - A restore of checkpoint 9, slot 6 needs 8 bits with its valid, and
       two releases 16, but the ports kept their old widths, and the
       renaming rules still cut a part at its second branch.
     - The ports carry checkpoint and slot, and the cut at a branch count
       is gone. The frozen pin order of both south edges changes with this
       change as its reason.
     - ``make check-pin-order`` on the new order, and ``+test=branches``
       with 0 to 8 branches a group, which passes on commit c598439 with
       every rate on the formula.
   * - R23
     - serious
     - The allocation counters saved at a checkpoint were read a cycle
       early. A part's allocations enter the counters one cycle late, so a
       branch part right behind a part that allocated in tile 2 saved a
       count without those allocations, and a restore to it left the top's
       free count of tile 2 too high by their number.
     - The saved counters include the allocations of the part just before,
       taken from the same adder that updates the counters.
     - ``+test=restores``, case "counters a cycle early": back-to-back
       parts allocating in tile 2, a restore to the second, and with
       retire held the top must stop allocating there exactly when the
       model's free count reaches zero. It passes on commit c598439.
   * - R24
     - serious
     - A restore adds the replayed slots' allocation counts one cycle after
       its reload. When a second restore reloaded in that cycle, the first
       restore's late counts were added on top of the second reload.
     - A reload cancels the replayed counts that an earlier restore has
       still on their way.
     - ``+test=restores``, case "two restores": restores one and two
       cycles apart, the second to an older checkpoint, each followed by
       the top's count of tile 2 through the cut. ``+test=meetings`` has
       both orders. Both pass on commit c598439.
   * - R25
     - serious
     - In the reload cycle RN2 still renamed its part, wrote the map and the
       counters after the reload and took a checkpoint for a squashed
       branch.
     - In the reload cycle RN2's part changes nothing and takes no
       checkpoint.
     - ``+test=restores``, case "part in RN2": a restore in a stream of
       branch parts that move the homes of x24 to x31, then the map read
       from every holder and from a cluster that does not hold each
       register, the top's count of tile 3, and all sixteen checkpoints
       taken after a drain. It passes on commit c598439.
   * - R26
     - moderate
     - A restore of a checkpoint that a restore of an older one had already
       freed reloaded stale state.
     - A restore that names no live branch has no effect (later extended to
       generations, R27).
     - ``+test=restores``, case "no effect": restores of a freed
       checkpoint, a cleared slot and the other generation, each with a
       transfer in its cycle that must be renamed, and every output checked
       against the model. It passes on commit
       c598439.
   * - R27
     - serious
     - A restore of (C1, 2) at t frees the younger C2 at t+1, and a new part
       with a branch at slot 0 takes C2 at t+4. A late release of (C2, 0)
       from the squashed path arrives at t+4 and clears the new part's bit,
       so C2 is freed while its branch is unresolved and the next part
       overwrites it. A later restore of (C2, 0) then loads the wrong map
       and returns tags that are in use.
     - Each checkpoint has a generation bit, toggled when it is taken and
       sent out in the checkpoint ID. Releases and restores carry it, and
       the top drops one whose generation does not match the live
       checkpoint. ``release_`` grows to 36 bits and ``restore_`` to 9.
     - ``+test=generation``: restore, the freed checkpoint taken again
       four cycles after it was freed, late releases of the old generation
       in eight cycles around that take, then a late restore of the old
       generation, with the exactly-one-place check and a check that the
       new part's checkpoint survives. ``+test=meetings`` covers every
       checkpoint case of interface section "Requests that meet". Both
       pass on commit c598439, and both fail on a copy of the RTL without
       the generation compare.
   * - R28
     - moderate
     - At 16 checkpoints a tile holds about 7,800 flops, so about 9 chains a
       tile would average about 865 flops, over 800.
     - Ten chains a tile and 14 in the top, 94 in all, with the counts set
       from the synthesized flops.
     - The scan insertion report of each level, every chain at most 800
       flops, and the scan shift simulation through every chain.
   * - R29
     - moderate
     - At four branches a group the four release ports are exactly full.
       Three releases in one cycle and five in the next leave one queued for
       good, and every later checkpoint is held a cycle longer. With a
       checkpoint held 20 cycles, 16 checkpoints give 6.4 a cycle at any
       branch density.
     - The rate is stated as 8 x min(1, 4 / b, 16 / L), and margin is
       claimed only up to three branches a group (plan, "Rate").
     - ``+test=branches`` with 0 to 8 branches a group, each printing a
       FIGURE line and its release latency, checked against the formula
       from below and above, and ``+test=mixed`` (one group in four with
       three branches). On commit c598439 every rate lands on the formula
       (6.400 at two branches and ``L = 20``, 8.000 at three and ``L =
       16``, 6.400, 5.333, 4.571 and 4.000 at five to eight), and the mixed
       stream renames 8.000 a cycle (``runs/bench.rst``).
   * - R30
     - moderate
     - If the top's audits of the constraints are listed as a fault of the
       sign-off command, its early run cannot stand in for them. It judges
       neither reference pins nor what a port delay counts from, and traces
       a bus's bits together, so a ``scan_out`` delay written against the
       phase at the registers would pass every check that still ran.
     - The project's port-budget report, which times every port path
       against its budget, clock and reference at SS and FF, stands beside
       the early run, and each pending reason says what stays unjudged.
     - The port-budget report of the routed top (``make reports``) and the
       pending rows' reasons.
   * - R31
     - minor
     - The top has about 1,850 ports, so at the partial run's rate its
       audits take about 15 hours a mode, not 10.
     - The figure is corrected, and any decision rests on a rate measured
       on an idle machine.
     - The audit measurement in ``runs/audit_time.rst``, and the top's
       whole run on route-12e, whose audits of all three modes passed and
       ended 5,386 s into the run (``runs/signoff_excerpts.rst``).
   * - R32
     - serious
     - Groups offered every cycle, skid empty, a restore of a free
       checkpoint at t. With a hold in the skid, the group transferred in
       t+1 goes into the skid, the full skid lowers ``dec_ready`` in t+2 and
       RN2 renames nothing in t+3: the lost cycle only moves, and
       back-to-back restores that name no live branch halve the rate.
     - No hold. ``restore_live`` is known early in t+1, so ``dec_ready``
       loses its term for a presented restore, a live restore clears only
       what RN0 and the skid held before, and a group transferred in t+1
       loads by the ordinary rule. ``dec_ready`` falls in t+2 after a live
       restore only (``eco/rtl.patch``).
     - ``eco/bench.patch``: the model predicts ``dec_ready`` in every cycle,
       ``+test=dead_restores`` with groups offered every cycle, and the
       ``dead_mix`` workload with such restores mixed in, at 8.000 a cycle
       (``runs/eco_bench.rst``). The same runs fail 9 of the 12 lists on
       the 1.0 RTL (run eco-miss-1, "The 1.0 miss").
   * - R33
     - moderate
     - Judging the restore before ``dec_ready``'s register adds a 128:1
       select, the generation match, the next-state gate and the wire to the
       register beside the pin to ``restore_id`` to ``restore_kept``, the
       top's worst path, so a choice made from placed timing would always
       fall on the broken hold in the skid.
     - That fix is rejected in the plan (section "Release 1.1"), with its
       reason.
     - Placed and routed timing of the patched top at SS and FF with the
       worst restore and decode input paths, written by the ECO stage
       (``runs/eco.rst``, "Timing").
   * - R34
     - moderate
     - A restore in the same cycle as the release of its branch was listed
       as a restore that names no live branch, but the interface's table of
       requests that meet and the RTL make it live.
     - The dead case is a restore one cycle after the release; the
       same-cycle case is tested as a live restore.
     - ``+test=dead_restores`` (restore one cycle after the release) and
       ``+test=restore_transfer`` (restore and release of one branch in one
       cycle, judged live) (``runs/eco_bench.rst``).
   * - R35
     - moderate
     - Copying the changed registers' fan-in cones from a new synthesis
       copies RN2's whole cut, since gate and net names do not match.
     - The ECO is made by hand on the 1.0 nets: only the next-state and
       load-select gates of the changed registers. The patched RTL's
       synthesis is ``files.synth``, and equivalence proves the edited
       netlist against it. No flop is added.
     - The ECO's ``[frozen]`` figures (6 cells added, 3 removed, 23 nets
       rerouted, ``runs/eco.rst``) and both equivalence checks of
       ``make equivalence-eco``.
   * - R36
     - moderate
     - Mutants are drawn at random over the whole top RTL, so the new logic
       is among what they catch only by chance.
     - Each new term has a ``[[fault]]`` in ``signoff/rename_top_eco.toml``
       that reverts it and must fail the bench, the whole RTL patch
       reverted being the first.
     - The ``faults`` check of the ECO's whole run under ``--release``
       (``runs/release.rst``, "Release 1.1").
   * - R37
     - serious
     - The tile's own flow reads +22.3 ps where sign-off reads +29.1 ps. A
       tile endpoint at +30 ps loses 9.3 ps to one ``INVx1`` swapped to RVT
       and keeps +20.7 ps, which a fixed 20 ps guard allows, so the stage
       ends below its start, or sign-off falls to about +27.5 ps, under its
       goal.
     - Each level's guard is the largest of 20 ps, its worst setup slack
       at the start in the stage's own timing, and its worst setup at
       sign-off in 1.1, since a guard of the start alone let sign-off read
       a tile path at 28.86 ps (``runs/vt.rst``).
     - The start and end slacks in the stage's log (``runs/vt.rst``), and
       the ``setup_slack_ns`` goal of each level's whole run.
   * - R38
     - serious
     - The top's 1,536 dispatch outputs were repaired against 420 ps,
       because flat timing takes their reference up to 40 ps earlier
       (``disp_cpy_valid[17]`` +23.5 ps alone, -13.8 ps flat). A stage that
       reads only the top's SDC at 380 ps slows them by about 40 ps, and
       flat timing ends near -17 ps while the top's own sign-off passes.
     - Every path at a top port or a tile pin is guarded with its slack in
       flat timing: the flat guard after each round of the stage, and the
       top's stage times ``disp_*`` against 420 ps as the flow's last
       repair does.
     - Flat timing of the recovered pair, no worse than 1.1's +8.1 / +5.5 ps
       (``make own-checks-vt``).
   * - R39
     - serious
     - The top was closed against the tile's Liberty arcs. A tile input path
       with 50 ps against its port budget, on a top path left at +10 ps,
       takes an ``INVx1`` and a ``BUFx2`` to RVT (+25 ps). The tile still
       reads +25 ps, but its view's arc grows by 25 ps and the top reads
       -15 ps, seen only at the top's goal.
     - A tile swap on a port path is kept only if the flat path through
       that pin keeps the guard, and the tile is accepted only after flat
       timing with it reads no worse than 1.1's.
     - The tile's flat guard rounds, and ``make vt-tile-flat`` before the
       top's recovery starts.
   * - R40
     - serious
     - From SLVT, ``INVx1`` saves 4.6 nW to LVT and 5.0 nW to RVT at TT, but
       RVT costs 2.5 times LVT's delay at SS. On a path with 20 ps above the
       guard and four SLVT ``BUFx2``, RVT first swaps one cell and LVT first
       swaps three.
     - Swaps are ranked by leakage saved per ps of slack spent, SLVT to LVT
       first, and LVT to RVT only where slack remains.
     - The swaps by kind in the stage's log and the top's SLVT share
       (``runs/vt.rst``).
   * - R41
     - serious
     - The tile's design runs it inside the frozen 1.0 top RTL, and the
       locked 1.1 bench patch fails on that RTL by design, so
       ``rename_tile_vt`` would fail ``bench`` and ``gatesim`` on correct
       hardware.
     - The tile's 1.2 design (``designs/rename_tile_vt.json``) runs the tile
       in place inside the patched top RTL from the patched copy, as the
       1.1 top's design does.
     - The ``bench`` and ``gatesim`` items of the tile's whole run, and the
       tile's bench check in CI.
   * - R42
     - moderate
     - The requirements list a test mode among what the register ring
       carries, but no register of any node held or reported one. After both
       resets, a write of 0xFFFFFFF9 to node 0's ``CTRL`` kept no bit above
       ``[2]``, and every address of node 0 from 0x0b up, and of each tile
       node from 0x09 up, answered status 0x05.
     - Node 0 reports the block's test mode in ``TEST`` (0x0b, read-only,
       bit 0 the level of ``test_mode``). The ring sets no mode, because its
       registers are scan flops and a mode held in one would change as its
       chain shifts. The change is release 1.3, an ECO of the routed top.
     - ``+test=test_mode`` of the top's bench (release 1.3's bench patch),
       which fails on the RTL of 1.2, and the two faults of
       ``signoff/rename_top_test_mode.toml``.
   * - R43
     - minor
     - The layout flow's hold-repair cap of 20% counts instances and bounds
       no area, so a layout that needs heavy hold repair could pass CI with
       hold buffers over the 7% of cell area allowed.
     - The setting is described as what it is at both levels, and the 7% is
       checked at sign-off by ``make own-shares``, which CI does not run.
     - ``make own-shares`` in ``make signoff``, on the pair of each release.

The reviews of R19 to R22 and of R27 to R31 also worked through and found
sound the restore timing (the top reloads at t+1 and replays at t+2, the
tiles at t+2 and t+3, inside 4 cycles), the first group after a restore,
several releases to one checkpoint with or without a restore to it or to an
older or younger one in the same cycle (safe when the masks are read after
all of that cycle's clears), back-to-back restores, the recomputed rates
(5.333 at three branches with two release ports), the widened release port
against the south edge and the 500 ps budget, 14 top chains at 16
checkpoints, and a restore within 4 cycles with the top's checkpoint
storage spread along the spine. The last review noted, without showing a
failure, that thinning the spine's M5 and M7 straps might cost functional
drop margin in the spine's centre, and that the snapshot and restore wires
of spread storage could take back some of the gain.

The bench runs named in rows R19 to R29 pass on the RTL of checkpoints by
group at commit c598439, together with every other run of the bench
(``runs/bench.rst``).

Release 1.0
-----------

Every row is covered again on the release commit d5449ba, by the release
run release-1 (``make release`` on a clean clone, ``runs/release.rst``) or
by the rehearsal of ``.ci/run`` on a clean clone of the same commit
(ci-release), or stays open as named.

============================================  ==============================================  ===================
rows                                          run on commit d5449ba                           state
============================================  ==============================================  ===================
R1 to R6, R8, R9, R11 to R13, R15, R16,       the bench check of both whole runs of           closed
R19, R20, R23 to R25, R27, R29                release-1, which runs every ``+test`` of the
                                              rows on the RTL
R26                                           the same bench runs                             closed, with a
                                                                                              known deviation
R7, R14, R17, R28                             ``make gatesim`` of release-1 (scan shift       closed
                                              through all 94 chains of both routed levels),
                                              the sign-off ``gatesim`` check of both runs,
                                              and ``+test=shift``
R10                                           the top's global route in release-1             open
R18                                           ``make own-scan-clocks`` of release-1 and the   closed
                                              top's whole run, which times every scan port
                                              at its ``scan_clk`` pin
R21                                           synthesis and placement of release-1            closed
R22                                           ``make check-pin-order`` in ci-release, and     closed
                                              ``+test=branches`` in release-1
R30                                           ``make reports`` of release-1 (port budgets     closed
                                              of the routed top)
R31                                           the top's whole run of release-1, whose         closed
                                              audits of all three modes ended
============================================  ==============================================  ===================

Row R10 stays open as ``spine-overflow`` in ``signoff/pending``: the top's
global route in release-1 leaves 168 tracks on M4 and 34 on M6 of overflow against the
router's derated capacity, and detailed routing leaves no violation. Row
R26 holds the one known deviation of release 1.0. A restore that names no
live checkpoint still lowers ``dec_ready`` for one cycle, where
``doc/interface.rst`` gives it no effect, and the bench does not check
``dec_ready`` in that case.

Release 1.1
-----------

Rows R32 to R36 are covered on the release commit 7c47089 by run release-2
(``make release`` on a clean clone, ``runs/release.rst``, "Release 1.1"),
whose whole runs under ``--release`` also cover every row of the table of
release 1.0 again with the ECO's top in place of the 1.0 top.

============  ==================================================  ==========
rows          run on commit 7c47089                               state
============  ==================================================  ==========
R32, R34      the bench check of the ECO's whole run of           closed
              release-2: twelve runs with both patches,
              ``dead_restores``, ``restore_transfer`` and
              ``dead_mix`` (8.000 a cycle) among them
R33           the ECO stage of release-2, which writes the        closed
              placed and routed timing of the worst restore
              and decode input paths (same layout as eco-2,
              ``runs/eco.rst``)
R35           ``frozen`` and ``goals`` of the ECO's whole run     closed
              (6 added, 3 removed, 23 rerouted), ``equiv``, and
              ``make equivalence-eco`` in release-2
R36           ``faults`` of the ECO's whole run of release-2:     closed
              the four faults each fail the bench
============  ==================================================  ==========

Row R26's deviation is removed in release 1.1, and row R10 stays open as
in 1.0.

Release 1.2
-----------

Rows R37 to R41 are covered on the development build of commit c9924b8
(``runs/vt.rst``). Release 1.2 has no release run yet, so none of them is
closed on a release commit.

============  ==================================================  ============
rows          run                                                 state
============  ==================================================  ============
R37           the stage's logs of vt-tile-1 and vt-top-1 (end     covered; the
              no worse than the start at either level), the       top's whole
              tile's ``setup_slack_ns`` goal in                   run is not
              signoff-vt-tile-1 (29.2 ps) and the top's in        made
              signoff-vt-top-p1 (17.95 ps)
R38, R39      the flat guard of every round, ``make               covered
              vt-tile-flat`` before the top's recovery and
              ``make own-checks-vt`` (own-vt-1): flat setup
              +8.6 ps, hold +5.5 ps in every mode
R40           the swaps by kind in both stages' logs and the      covered
              top's SLVT share, 5.33% (vt-top-1)
R41           ``bench`` and ``gatesim`` of signoff-vt-tile-1      covered
              with the tile in place in the patched top, and the
              tile's bench check in CI (ci-3)
============  ==================================================  ============

Release 1.3
-----------

Rows R42 and R43 are covered on the development build of commit d28e83c,
rebuilt from committed files on an empty build folder (``runs/test_mode.rst``).
Release 1.3 has no release run, so neither is closed on a release commit.

============  ==================================================  ==========
rows          run                                                 state
============  ==================================================  ==========
R42           ``bench`` and ``faults`` of the top's whole run     covered
              signoff-tm-top-1: ``+test=ring,test_mode`` passes,
              and both faults fail it; the bench patch alone
              fails on the RTL of 1.2 (bench-tm-1)
R43           ``make own-shares`` of own-tm-1: 1.31% in the tile  covered
              and 3.03% in the top
============  ==================================================  ==========
