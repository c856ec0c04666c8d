# Cheney-RCC

The RCC is the send-side retransmission context cache of one transport
pipeline of an 800 Gb/s RDMA NIC. It takes one ACK/NAK event and one transmit
event per cycle, keeps the retransmission state of each queue pair (QP) in a
4-way cache of 2,048 contexts spread over four slices, fetches and evicts
contexts through a credit-based context memory port, and issues retransmit
requests on NAKs and timeouts. It is built in ASAP7 at 800 MHz as a top level
`rcc` with four hardened `rcc_slice` partitions and 23 SRAM macros, with full
scan, MBIST on every macro and an IEEE 1149.1 TAP.

![Slice routed, RTL of this commit (run rcc_slice-flow-10)](runs/rcc_slice-route-10.png)

![Top routed, run M, on the top's RTL before the setup changes of runs/rcc-grt-p.rst](runs/rcc-route-m.png)

The design is **not signed off**. The slice is: built from synthesis on
this RTL (run 10, runs/rcc_slice-flow-10.rst), routed without violations,
repaired by a threshold ECO to +18 ps, streamed to GDS, and its whole
sign-off run (`signoff run signoff/rcc_slice.toml --record`) ends SIGNOFF
PASS with 27 checks passed. The top is not. On this RTL (run M) it was placed, its tree built, its
global route cleared without overflow (runs/rcc-grt-m.rst), routed in
detail without a violation (4 hours 12 minutes, 12 threads), filled and
streamed to GDS (runs/rcc-route-m.rst). Its whole sign-off run in every
mode (runs/rcc-signoff-m.rst, 146 minutes) ends SIGNOFF FAIL: 20 groups
pass, among them drc, lvs, routing, power, gatesim, equiv, crossings and
exceptions; setup misses by 0.491 ns at SS and hold by 31 ps; 6,616 pins
exceed the slew limit; VSS drops by 9.33% on the spine's first row, which
no M5 strap reaches; the tree's port registers spread past their bound.
Every miss is now listed in `signoff/pending`. Run M's tree predates the
tree rework that reaches -0.242 ns on the same placement and -0.326 ns at
its global route (runs/rcc-cts-m.rst), which has not been routed in
detail. Run M is built from the top's RTL before the setup changes of
runs/rcc-grt-p.rst. On this commit's RTL, with driver sizing on the
global routes, the top reaches -0.184 ns (640 endpoints, TNS -33.6 ns)
at its global route (run Q), against -0.315 ns (3,218, -171.1 ns) for
run N on the earlier RTL; run Q has not been routed in detail. The RTL is
frozen, with changes after the freeze for a failing bench case and for
the top's setup misses (see RTL freeze). The open items are listed below
and in `signoff/pending`.

## Targets and results

Bench, coverage and mutant figures come from `make bench JOBS=6` on this
commit's RTL and from the whole sign-off run of the slice's run 10; the
workload's ACK figure is sign-off's, whose simulation runs with seed 1.
Slice flow figures come from run rcc_slice-flow-10 and its whole sign-off
run (`runs/signoff.csv`), top figures from the whole sign-off run of run
M's routed top and the project's checks on it (runs/rcc-signoff-m.rst) and,
where named, from the tree trials of runs/rcc-cts-m.rst. Flow figures rest
on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| ACK events per 1,000 cycles, workload at most 95% hits, context memory answering every read 25 cycles after its request, in request order | at least 1,000 | 998 in sign-off's simulation (seed 1) since the window's merge fix, 1,000 before it | bench `+test=workload`, sign-off's `goals` at the top | no |
| Transmit events per 1,000 cycles, same run | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Hit rate of the workload | at most 95% | 93% | bench `+test=workload` | yes |
| NAK hit, `ack_data` pin to `rtx_data` pin | at most 11 cycles | 10 | bench `+test=nak_latency` | yes |
| MBIST of all 23 macros through the TAP at 25 MHz | at most 50,000 core cycles | 7,550 in the bench, every macro reads pass; 7,521 on the routed flat netlists of run M and rcc_slice-flow-10 | bench `+test=mbist`; `make check-mbist` (runs/rcc-signoff-m.rst) | yes |
| Bench runs passing, both levels | 12 of 12 | 12 of 12 at each level, with `crowded_merge` (`make bench JOBS=6` on the RTL of the window's merge fix) | `make bench` | yes |
| Line and branch coverage | at least 90% each | slice 99.5% and 99.0%; top 99.4% and 98.3% | `signoff run --only coverage` | yes |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 28 of 30, control 17 of 20; top 23 of 30, control 17 of 20 | `signoff run --only mutants` | slice yes, top no |
| Core clock at SS, 0.63 V, 100 C | 800 MHz (WNS 0) | slice routed: +0.018 ns setup and +0.003 ns hold in sign-off, every mode; top routed (run M): -0.491 ns setup (6,925 endpoints) and -0.031 ns hold in sign-off, -0.520 ns and -0.059 ns in flat timing; the rebuilt tree of runs/rcc-cts-m.rst reaches -0.242 ns (1,906) on the same placement and -0.326 ns (3,330) at its global route, not routed; on this commit's RTL (run Q) -0.184 ns (640) at global route, not routed | whole sign-off runs of rcc_slice-flow-10 and of run M (runs/rcc-signoff-m.rst); runs/rcc-cts-m.rst; runs/rcc-grt-p.rst | slice yes, top no |
| Cells per slice, synthesized | at most 72,000 (1.5 x 48,000) | 59,480; 63,134 routed | runs/rcc_slice-flow-10.rst | yes |
| Top's own cells, synthesized | at most 48,000 (1.5 x 32,000) | 130,820 at synthesis, 116,847 own logic cells (buffers and ties aside) in sign-off of run M's routed top, both on the RTL before the setup changes | runs/rcc-signoff-m.rst | no |
| Cells as placed in total | about 112,000 | 421,055 (4 x 63,134 routed slices and the top's 168,519 routed, `make check-cell-count`) | runs/rcc-signoff-m.rst | no |
| Slice utilization at the start | 53% | 53.0% (core 246.7 x 104.2 um) | CI floorplan check | yes |
| Slice-to-slice channel | at most 10 um | 4.176 um, from the floorplan script with the snap correction tried on the floorplan of run D | flow/rcc/floorplan.tcl | yes |
| SLVT share of cells | at most 32% | slice 18.8% routed after the ECO; top 19.0% routed (run M) | runs/rcc_slice-flow-10.rst, runs/rcc-signoff-m.rst (`make check-cell-mix`) | yes |
| Hold buffers and delay cells | under 10% of area | slice 4.7% (4,162 cells) routed; top 6.05% (21,662 cells) routed (run M) | runs/rcc_slice-flow-10.rst, runs/rcc-signoff-m.rst (`make check-cell-mix`) | yes |
| Scan chains per level balanced | within 5% | slice 4 chains of 2,445 to 2,446 flops (0.04%); top 4 chains of 6,664 to 6,665 (0.02%) on the routed top; all 20 chains shift through on the routed flat netlists (`make check-scan-shift`) | `make check-scan-chains`, runs/rcc-signoff-m.rst | yes |
| Static IR drop per rail | slice 0.5%, top 1.9% | slice 0.255% on the worst rail (1.79 mV); top 9.33% on VSS (65.3 mV, the spine's first row, which no M5 strap reaches), 1.08% on VDD, both fed from run M's 140 bumps 25 um apart, and not yet run on the 70 bumps at 50 um; static, estimates: the macros' power comes from their Liberty only | whole sign-off runs of rcc_slice-flow-10 and of run M (`make check-ir-drop`) | slice yes, top no |
| Murphi models | no error within 5 minutes each | pass | `make model` | yes |

## What is closed and what is open

Built: the whole RTL of slice and top at full size, two Murphi models (run by
`make model`, outside CI), a self-checking top-level testbench with a per-QP
reference model and a context memory model, constraints of both levels in the
`func`, `shift` and `mbist` modes, the flow of both levels on ORFS with scan
swap and placement-ordered chains, and the slice flow from synthesis through
its routed ECO, GDS and views. Every run of sign-off's bench list passes at
both levels. The twelfth case, `crowded_merge`, passes since the RTL change
for review row L19 and is in the bench lists. Since that change the
workload accepts 998 ACK events per 1,000 cycles in sign-off's simulation
(1,000 before), which misses the top's throughput goal (`rcc:goals`).

Signed off: the slice. Run 10 (runs/rcc_slice-flow-10.rst) built it from
synthesis on this RTL with timing-driven global placement, routed it clean
in 56 minutes, and its ECO took it from -103 ps as extracted to +18 ps by
threshold swaps alone. Its whole sign-off run (`signoff run
signoff/rcc_slice.toml -j 6 --record`, 27 minutes) ended SIGNOFF PASS
with 27 checks passed, among them structure, slack, electrical, rtl,
equiv, gatesim, lvs, routing, drc (55 of 275 windows), ir, clocks,
coverage and mutants; `frozen`, `antenna`, `rebuilt`, `levels`, `goals`,
`faults` and `record` had nothing to judge at this level. The three misses
of run 9 are gone: the structure miss came from a buffer between a scan
output's removed tie cell and the port, which the scan stitch now removes,
and slack and electrical from the placement without its timing-driven mode.
The earlier slice runs and their diagnoses are in `runs/` (run 7 to run 9).

Open, each with its figure in `signoff/pending` where sign-off measures it:

- Top on this RTL, run M: placed (only without the routability and
  timing-driven modes and with a smaller density step, after three
  divergences), tree built, global route without overflow in four rounds
  once M4 and M6 took no adjustment (runs/rcc-grt-m.rst), routed in detail
  to no violation in 17 passes and streamed to GDS (runs/rcc-route-m.rst).
  Its database kept the slice cell of the views it was floorplanned on,
  whose obstructions ended 342 nm short of the routed slice's LEF;
  `make top-slice-cell` moved the slices to the routed LEF's cell, and the
  macro check passes. Its whole sign-off run (runs/rcc-signoff-m.rst)
  fails in five groups, each listed:
  - slack (`rcc:slack`): setup -0.491 ns at SS (6,925 endpoints), -0.049
    ns at TT; hold -31 ps at SS, -25 ps at TT, -26 ps at FF, alike in
    every mode. Run M's tree clocked the clock gates 95 to 185 ps ahead of
    their flops. The reworked tree, now the flow's default, reaches -0.242
    ns on the same placement and -0.326 ns at its global route
    (runs/rcc-cts-m.rst), not routed in detail; its worst paths are the
    retransmit skid's 25-level enable, the spill collector's `busy` flag
    into 768 snapshot flops, and the transmit port's slice choice ahead of
    its skid registers. Shift now cuts the hold of its functional
    crossings, which shift never loads; 43 of its 128 hold misses were
    those (up to 0.568 ns). After the RTL changes for those paths and
    driver sizing on the global routes, run Q reaches -0.184 ns (640
    endpoints) at global route, its worst the transmit port's steering
    into its skids; almost every remaining miss between registers is
    clock skew (runs/rcc-grt-p.rst). Run Q is not routed in detail.
  - electrical (`rcc:electrical`): 6,616 pins over the slew limit at SS,
    4,238 of them scan enable pins behind 153 of the 576 scan enable
    buffers, the rest on 784 functional nets whose routed wires outgrew
    the placement's repair; no design repair runs after the tree or the
    global route.
  - clocks (`rcc:clocks`): registers on port paths spread by up to 0.167
    ns from their mean at SS (bound 62.5 ps), and 31 clock pins over 60
    ps of slew at TT on five tree nets.
  - ir (`rcc:ir`): VSS drops by 9.33% on the spine's first row above the
    south slices, whose rail no M5 strap reaches (the straps start 0.517
    um above it); VDD drops by 1.08%.
  - rtl (`rcc:rtl`): one register, `u_mbist.mbist_en`, recoded by
    synthesis.
  Run N (runs/rcc-grt-n.rst) carries the fixes for the next route: the
  grid now reaches the spine's first and last rails (186 via stacks each
  instead of one), the scan enable tree is regrouped by place after
  global placement, and slew and capacitance are repaired 20% inside
  their limits. It reached global route without overflow at -0.315 ns
  setup (TNS -171.1 ns, 3,218 endpoints) and -0.034 ns hold, with 310
  pins over the slew limit on the global routes against run M's 6,437;
  it has not been routed in detail.
- The project's checks on run M's routed top (runs/rcc-signoff-m.rst):
  scan chains, scan shift (all 20 chains through the flat routed
  netlists), MBIST from the TAP (all 23 macros, 7,521 core cycles) and cell
  mix pass; placed count fails (size); IR drop fails (top VSS); flat
  timing fails in every mode (setup -0.520 ns at SS in func and mbist,
  hold -0.059 ns at SS, -0.019 to -0.039 ns at FF).
- Top route on the previous RTL: run K (runs/rcc-route-1.rst) reached
  global route without overflow at -0.306 ns setup, and run L
  (runs/rcc-route-2.rst) routed it in nine passes to 34 violations; the
  machine that held them was replaced before their sign-off run ended.
- Size: the top's own logic is about 2.8 times the specification's size
  bound, most of it in the refill engine, the record inbox and the fill and
  evict engine of the boundary extension, and the total is about 3.5 times
  the planned 112,000 cells.
- Mutants at the top: 23 of 30 against 26. Of the seven survivors, four
  change nothing that the ports show, two only shift timing within what the
  specification allows, and one (the rewind engine's parked-beat release)
  would delay a NAK past its bound but no case reaches it.
- `make signoff` has not run from a clean checkout to its end; its parts
  ran on their own (the slice's flow in run rcc_slice-flow-10, the top's in
  run M and `make top-slice-cell`, each level's whole sign-off run, and the
  project's checks). `make top-views` wrote the top's hand-off views from
  run M's database.

Known weaknesses of the bench and the RTL, found by reading, by mutants or by
runs that are not part of this commit:

- One of the top's lockup latches sits 330.4 um from the flop before it on
  run M (`make check-scan-chains` reports the distance and sets no bound on
  it); its hold in shift passes in sign-off, but the stitch places it by
  chain order, not next to that flop.
- Flat timing reads the top worse than sign-off, which times the slices by
  their Liberty views: on run M, setup -0.520 against -0.491 ns and hold
  -0.059 against -0.031 ns at SS. The difference has not been traced; the
  slices' views and the register Liberty, which sign-off reads from copies
  of its own, differ between the two.
- The slice's gate-level runs failed in earlier sessions because the bench's
  reference model started unstarted QPs at an unknown PSN, which the RTL
  masked. The model now starts them at 0, and gate simulation passes on the
  synthesized and the final slice netlist (22 of 22 in the second whole
  run).
- Two slice mutants survive, the write buffer's merge into its fourth
  entry and the S2 forwarding from a write that drains in the same cycle.
  Both need a full write buffer, and no case reaches them.
- The bench's runs took 32.8 s together in the slice's whole sign-off run
  of run 10 (`rtl_simulation_s`), against their 40 s bound; on a loaded
  machine they came to 39.8 s in an earlier session.
- The routed ECO swaps thresholds only. A miss that needs a buffer, a
  larger cell or a hold cell must be fixed before the route, since a
  detailed route in a fresh session on the routed slice rerouted every net.
- Global placement diverges on these netlists in some settings: the
  slice's timing-driven placement did in run 8 and converged in run 10 on
  a netlist that differs by the merge fix, and the top's diverged three
  times near 18% overflow before a smaller density step made it converge
  (runs/rcc-grt-m.rst). The flow stops on a divergence, so a future
  netlist change can stop it there again.
- The slice's views for the top's tree and global route on this RTL came
  from the slice's tree stage; the routed slice's views replace them for
  the top's later stages and its sign-off.

The four-state reset check (`make xcheck`) simulates a netlist that Yosys
converts from the RTL, because Icarus cannot parse the RTL's SystemVerilog; it
finds no unknown control output after reset.

## RTL freeze and outline

The RTL was frozen at the RTL of commit f552f22. The top of run K and the
slices of runs rcc_slice-flow-7 to rcc_slice-flow-9 were built from it. From
there on, an RTL change needs a reason from a report, a review or a failing
test. One change followed, for the failing bench case `crowded_merge`
(review row L19): the window's NAK lookup marks its QP's first entry as
taken only while the head of the ACK FIFO is a NAK, so that a crowded window
merges ACKs as the specification states. It touches `rcc_slice_window.sv`
and the window's port in `rcc_slice.sv`, and the slice is built again from
synthesis on it (run rcc_slice-flow-10, signed off). The RTL stayed frozen
at that change, in commit 2de78c2, through run M.

A second set of changes followed for the top's setup misses, each for a
group of failing paths in run N's global-route timing report
(runs/rcc-grt-p.rst): the record inbox's arriving fence and the
retransmit arbiter's grant (-0.315 ns), the refill engine's lookup key,
snapshot scan and beat selection (-0.212 ns, 1,700 endpoints), the rewind
engine's beat park, word scan and read valid, the fill and evict engine's
victim space, the spill collector's `spill_space`, the miss queue's pop
choice, and, from run P's report, the rewind engine's pending slice,
reported one-hot. They touch only the top's RTL, change no transfer's
cycle at the ports, and pass the bench, coverage and the four-state check
with the same figures. A change of the transmit port that registered
`tx_data` before its steering was left out, because the workload's
transmit events fell to 999 per 1,000 cycles with it.

The specification's 53% start utilization of the slice gives this outline,
which both levels' floorplans use:

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `rcc_slice` | 248.832 x 106.380 | 26,470.7 | 246.672 x 104.220 | 25,708.2 |
| `rcc` | 504.144 x 336.150 | 169,468.0 | 501.984 x 333.990 | 167,657.6 |

The top's outline holds: its spine's cells, taps and memories fill about
42% of the core outside the slices (runs/rcc-route-1.rst, correction), and
run L routed it to 34 violations (runs/rcc-route-2.rst).

The slice's die area is the figure `die_area_um2` of its whole sign-off run
(`runs/signoff.csv`, run rcc_slice-flow-10: 26,470.7 um2); the top's comes from its
floorplan settings (`flow/rcc/config.mk`): the four slice outlines,
slice channels of 4.32 um and a spine of 121.23 um between the north and
south slices.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run --only lock,design,bench,coverage,mutants` at both levels (the
  slice is tested where it stands in the top's bench, as `dut.u_slice0` and
  its copies),
- the slice flow through global placement with a gate that fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply (`ci-slice-gpl`),
- the floorplan and scan target check on that placement, and the same check on
  a bad settings file, which must fail (`ci-floorplan`, `ci-floorplan-bad`),
- synthesis of the top against an abstract of that slice, and
  `signoff run --early` on both levels (`ci-top-synth`, `ci-early`),
- the four-state reset check in Icarus and its bad case (`xcheck`,
  `xcheck-bad`),
- the listed bench misses, of which there is none since `crowded_merge`
  passes (`bench-misses` prints so), and `apb_credits` judged as a listed
  miss, which must be reported as passing with the listing out of date
  (`bench-misses-bad`). Both use one build of the testbench, made with
  Verilator at one thread in `build/bench-misses`, which took 94 s in this
  commit's session.

A clean clone of commit 736877e, whose RTL, flow and checks are this
commit's, ran `make ci JOBS=3 FLOW_CORES=3` with an empty build folder and
an empty HOME in 65 minutes, on a machine that was also running the slice's
sign-off and the top's global route. The function
verdicts are SIGNOFF PARTIAL with the top's mutant bar open in
`signoff/pending`, which is how CI passes while it is listed.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (about 6 minutes, outside CI) |
| `make model-variants` | the eight model variants, each of which must fail with its counterexample |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-gds`, `slice-views` | the slice flow stage by stage, each from the database of the stage before; `slice-eco` repairs setup and slew on the routed slice by threshold swaps alone and applies them to the routed database in a session of its own, which keeps every wire and patch; `make slice-flow` runs them all |
| `make top-slice-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top flow stage by stage (add `TOP_RESUME=1` to start a stage from the database already built instead of remaking the stages before it); `top-final-reports` gives the final stage's figures alone; `top-slice-cell` moves the routed top's slices to the routed slice's LEF cell where only the cell's obstructions differ (`top-final` runs it); `top-bumps` writes the bump feed points for sign-off |
| `make checks`, `make checks-bad` | the project's own checks on the routed databases (scan shift and chains, cell mix, placed count, IR drop shares, flat timing, MBIST from the TAP), and each on its bad input |
| `make scan-definitions` | the scan chain definitions for hand-off, traced from the databases into `build/checks/` |
| `make mutants` | `signoff run --only mutants` at both levels |

`make signoff` rebuilds both levels from synthesis to GDS (`slice-flow`, then
`top-final`), runs `signoff run` whole on `signoff/rcc_slice.toml` and
`signoff/rcc.toml`, and then `make checks`. Every part runs even when one
before it misses, and the target fails if any did. `make views` writes the
hand-off views of `rcc` into `build/views/`: the GDS, the abstract LEF, a
Liberty view for each corner (each written in an OpenROAD session of its
own, from constraints without driving cells), the routed netlist, its SPEF
and a plain SDC for each mode. On a built tree, `make top-views` writes the
views without remaking the top. `make signoff` has not run from a clean
checkout to its end; `make top-views` ran on run M's routed database (11
minutes at 2 threads). From the stages that ran, `make signoff` needs
about 1.5 hours for the slice at 8 threads (run rcc_slice-flow-10:
synthesis and floorplan about 6 minutes, placement 7 at five threads, tree
9, global route 9, detailed route 56, ECO, final stage, GDS and views about
20) and about 6 hours for the top (run M, by its result files' times:
synthesis and floorplan under 30 minutes, placement with its repair 41,
tree 17, global route 22, detailed route 4 hours 19 minutes at 12 threads,
fill, final report and GDS 14). The slice's whole
sign-off run takes 27 minutes at 6 jobs (run 10), the top's 146 minutes at
10 jobs (run M, on a machine also running the project's checks), and the
project's checks about an hour (flat timing's nine sessions about 45
minutes at two at a time).

## Tools

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs
Debian's `rumur` package (`apt-get install rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice (`rcc_slice*`), the top and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | behavioural models of the four macro types |
| `tb/` | the self-checking top-level testbench, the reference model and the context memory model |
| `model/` | the Murphi models |
| `flow/` | constraints by level and mode (`flow/sdc/`), and the ORFS setup, floorplan, power grid, pin and scan scripts of each level |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, design review, Murphi models and integration notes |
| `runs/` | the run table and a record of each run that decided something |
