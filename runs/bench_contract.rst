Macro clock contract of the testbench
=====================================

Release 1.2 is planned to gate each macro's clock with that macro's own chip enable, in place of
the one SRAM gate per way (``doc/design_review.rst``, release 1.2 plan). The testbench is locked
before that change, so it must hold the macro pins to what any correct clocking gives, not to
release 1.1's gate. This note records how the testbench was restated, what was added to it, and
how it did on release 1.1 and on a trial of the per-macro gates. The design, the constraints, the
flow and the layouts did not change; the signed-off design is still release 1.1 (commit 8eb4bd1).
The bench files to be locked are those of commit b15583a.

What the testbench holds
------------------------

The contract is stated in ``doc/test.rst`` (Testbench checks): every read and write on exactly its
due edge with its address and data, no macro edge later than 16 edges after the way's last beat
or held pending entry, no macro edge while ``scan_en`` is high, March C- at every macro's pins in
BIST, and no edge required on which a macro neither reads nor writes.

We read every activity check of ``tb/keymatch_tb.sv`` and ``tb/keymatch_way_tb.sv``. Two of them
depended on release 1.1's gate:

* The lone-beat case failed any macro of the way that was not clocked on edges 4 to 12 of a lone
  beat. It now requires an edge only where a read or write is due (the fingerprint bank on
  edges 6 and 8, segment bank ``(k, s)`` on edge 8 + ``k``), and each due access is at the key's
  bucket.
* The fingerprint address check fired only on an edge that followed another macro edge, so it
  also judged edges without an access and, with a gate per macro, would have checked far less.
  It now checks every read and write of the fingerprint bank.

Every other check stayed as it was. ``segment_addresses_held`` still holds the segment banks'
address pins on edges that clock them while read entries, deletes and metadata writes pass.
Those are edges without an access, which only release 1.1's gate gives, so with a gate per macro
the case checks nothing.

The testbench gained these checks:

* ``scan_enable_over_accesses`` (``reset`` and ``reset_random``) raises ``scan_en`` with
  ``test_mode`` at the shift period for 16 edges, once behind an insert and three lookups sent on
  the edges just before and once 200 edges into a BIST run. It fails on any macro clock edge in
  that time, and fails too if no access fell due in it (42 to 48 were due behind traffic, and
  1,152 in the BIST run). A reset and normal traffic follow. The partition's own testbench has the
  same case over an insert and two lookups.
* Every read and write of a segment bank is at the bucket of the beat 8 + ``k`` edges earlier, and
  every segment write carries key bytes ``16k`` to ``16k + 15`` of the insert accepted on that
  edge, as the plan places them.
* ``bist_done`` and ``bist_fail`` are compared with the model on every edge from the edge after
  ``rst_n`` falls. The model had let ``bist_fail`` take either level for 17 edges after a start,
  during the run once a fault existed, and for 2 edges after ``bist_done``. It now clears the
  port 14 edges after the start and adds each way's fail bits on the edge after its last clear
  write, which ``doc/interface.rst`` now states. ``bist_fail_each_way`` (``bist``) runs BIST eight
  times with one faulty macro in one way, so every way's collector input is checked alone, and in
  4 of the 8 runs ``bist_fail`` rises ahead of ``bist_done``. ``bist_fail_every_macro`` makes all
  72 macros faulty in one run and reads every fail bit.
* Other tolerances were made exact: the run length (5,376 to under 5,500 cycles) is checked in
  every run, the fault runs check the BIST ports on the edge of ``bist_done`` rather than three
  edges later, and the first STATUS read must give the built ``WAYS``.
* ``reset_when_quiet`` (``reset`` and ``reset_random``) resets a table that has been quiet for
  longer than the activity horizon, so a way whose clock the reset does not wake keeps its entries
  and fails.
* The partition's own testbench runs BIST twice per seed, looks up a one-bit twin of a stored key
  for each of the 512 key bits, and holds ``bist_fail`` to the faulty macro's bit after each run.

Left as they are, with their reason: the partition's ``bist_done`` may keep its old level in the
cycle after ``bist_start`` (the interface gives two cycles), the partition's ``bist_fail`` is not
judged while a run is on (the interface gives no level then), March elements 0 and 5 may run in
either direction (``doc/test.rst``), the write-backs in the drain ahead of the engine are not
modelled, and the fingerprint bank's metadata words are compared at the pins only in BIST runs
(elsewhere a wrong word shows in later read entries and lookups).

Each new or tightened check was seen to fail on a planted change in a scratch copy of the RTL, for
example::

    bist_fail is 0, expected 1 (ways finished fd...)          way 0 left out of the bist_fail OR
    bist_fail is 1, expected 0                                port cleared one edge late
    activity: segment bank 7 of way 6 wrote c5 as key byte 62, the insert's is c1
    scan_en behind traffic: the macros had 44 clock edges in 16 cycles with scan_en high

Release 1.1 with the new testbench
----------------------------------

At commit b15583a sign-off's function group (``--only lock,function``: design, bench, gate-level
simulation, coverage and mutants) passed at all three configurations:

=========================  =====================  ===============  ==================  ===========
Configuration              Gate-level runs        Lines, branches  Mutants (all, ctl)  RTL runs
=========================  =====================  ===============  ==================  ===========
``keymatch_way``           24 of 24               100%, 100%       96.7%, 100%         6.0 s
``keymatch``               24 of 24               100%, 100%       100%, 100%          4.9 s
``keymatch-way_enable``    24 of 24               100%, 100%       100%, 100%          6.4 s
=========================  =====================  ===============  ==================  ===========

The run times are sign-off's own ``rtl_simulation_s`` with three runs side by side, against a
limit of 40 s. The workload's figures did not move (load window 951.68 to 4151.68 ns, 72% hits,
15 cycles of latency, 0.821 refusals per update in ``same_way``, BIST 5,391 cycles), so release
1.1's power figures, which take that run's activity, still hold. ``make bist_macros`` passed 73 of
73, ``make eco_small_ways`` passed, and ``make eco_own_checks`` passed with the same figures as at
the release (scan shift of 54 chains in 806 cycles with no macro clock edge, idle power 3.1%, SRAM
slack 26.9 ps in func and bist). The draws at seeds 1 to 5 are in ``runs/mutant_draws.rst``.

Trial of per-macro gates
------------------------

In a scratch copy that did not land, the SRAM gate of each way was replaced by one gate per macro
in the macro's wrapper. In short::

    keymatch_way_clock:    u_sram_gate, scan_en and sram_clk removed
    keymatch_sram_256x64,  new input scan_en, and
    keymatch_sram_256x128: keymatch_clock_gate #(.DRIVE(4)) u_gate (.clk_in(clk),
                             .enable(enable & !scan_en), .test_enable(1'b0), .clk_out(macro_clk));
                           the macro's clk is macro_clk
    fingerprint, segment,  core_clk and scan_en to the wrappers in place of sram_clk
    keymatch_way:

Synthesis gave nine ICGx4 gates a way and 9,689 cells against 9,622. The top was synthesized
against release 1.1's partition timing views, since the trial has no layout.

With release 1.1's testbench (commit 07f1609) the trial failed only the ``isolated`` run, at
``lone insert: macro 0 of way 7 not clocked on edge 4 of the beat``. With every error printed, the
run gave 151 errors, all of that kind, and none on an access. The clocked edges were exactly the
access edges. That case encoded release 1.1's gate placement and was restated.

With the testbench of commit b15583a:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - function group at ``keymatch_way``
     - bench 15 of 15, lines and branches 100%, mutants 29 of 30 and 19 of 20 (pass), gate-level
       simulation 12 of 12 runs on the synthesized netlist
   * - function group at ``keymatch``
     - bench 15 of 15, lines and branches 100%, mutants 30 of 30 and 20 of 20 (pass), gate-level
       simulation 12 of 12 runs on the synthesized netlist
   * - partition draws, seeds 1 to 5
     - 29 and 18, 26 and 19, 27 and 20, 30 and 19, 28 and 20 caught of 30 and 20; every draw
       passes the bars (85% and 70%)

The final netlist of the trial was not simulated: the trial has no layout, and sign-off's
gate-level check stops at the missing DEF (partition) or partition LEF (top). The synthesized
netlist passed every run from all four starts.

With the ``scan_en`` term removed from the gate enable, ``scan_enable_over_accesses`` failed in
both runs that carry it, and the partition testbench failed at both seeds::

    ERROR edge 903: scan_en behind traffic: the macros had 44 clock edges in 16 cycles with scan_en high
    ERROR edge 1526: scan_en in a BIST run: the macros had 1152 clock edges in 16 cycles with scan_en high

The release 1.1 testbench had passed that variant everywhere but in ``isolated``, since it drains
before every shift.

The trial's survivors at the partition, over the function group's draw and seeds 1 to 5, are of
four kinds:

* A clock gate enable held open: the root gate's enable or one of its terms (seed 0 #101, s1
  #106, s2 #2, #6 and #15, s3 #6, s4 #105), the beat gate (s0 #9), the fingerprint stage 5 gate
  (s1 #102), the key pipe's stage 5 and stage 6 gates (s5 #3 and #11), the key pipe and segment
  load gates behind ``keyed`` (s2 #28), and one macro's own gate through its bank enable (s3 #8).
  With a gate per macro none of these reaches a macro pin, since a macro is clocked only when its
  own enable is set, and the registers that they clock load the same values on the edges that are
  read. They change power alone. On release 1.1 the root gate and ``keyed`` mutants were caught
  by the activity horizon and by ``segment_addresses_held``, through the SRAM gate's extra edges.
* A lookup taken while the way is blocked (s1 #19), as on release 1.1.
* The pending-entry state not reset (s2 #108), as ``keymatch_way`` s2 #106 on release 1.1.
* The BIST flush taken early (s3 #10), as on release 1.1.

The reasons for the release 1.1 survivors are in ``runs/mutant_draws.rst``. The first kind is
new with the per-macro gates. A test cannot see it from the ports or the macro pins, so release
1.2's draws will leave such survivors; only the power figures show them.

Not run or not checked
----------------------

* No layout of the trial was made, so its final netlist, timing, power and equivalence are
  untested. Those belong to release 1.2's own runs (findings P2, P4 and P5).
* The survivor reasons rest on reading the RTL and the interface, not on a proof.
* The testbench still does not see a clock gate held open inside a way with the per-macro gates,
  because no port and no macro pin changes. Only power shows it.
