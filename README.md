# Cheney-RCC

The RCC is the send-side retransmission context cache of one transport
pipeline of an 800 Gb/s RDMA NIC. It takes one ACK/NAK event and one transmit
event per cycle, keeps the retransmission state of each queue pair (QP) in a
4-way cache of 2,048 contexts spread over four slices, fetches and evicts
contexts through a credit-based context memory port, and issues retransmit
requests on NAKs and timeouts. It is built in ASAP7 at 800 MHz as a top level
`rcc` with four hardened `rcc_slice` partitions and 23 SRAM macros, with full
scan, MBIST on every macro and an IEEE 1149.1 TAP.

![Slice after clock tree synthesis](runs/rcc_slice-cts.png)

The design is **not signed off**. Neither level has been routed to the end or
run through the whole sign-off yet, and the open items are listed below and in
`signoff/pending`.

## Targets and results

Bench, coverage and mutant figures come from a clean run of `bash .ci/run` on
commit b3b6676. Flow figures name their record in `runs/`; the slice's flow
on the widened outline ran on the RTL of commit 0fc4197, one slice fix behind
the sources, and the top's placements on the RTL of commits fdc973c, 213061e and
001bbb4 (this commit's top RTL). Flow figures rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| ACK events per 1,000 cycles, workload at most 95% hits | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Transmit events per 1,000 cycles, same run | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Hit rate of the workload | at most 95% | 94% | bench `+test=workload` | yes |
| NAK hit, `ack_data` pin to `rtx_data` pin | at most 11 cycles | 10 (east slices; 9 from the west ones) | bench `+test=nak_latency` | yes |
| MBIST of all 23 macros through the TAP at 25 MHz | at most 50,000 core cycles | 7,540, every macro reads pass | bench `+test=mbist` | yes |
| Bench runs passing, both levels | 11 of 11 | 11 of 11 | `make bench` | yes |
| Line and branch coverage | at least 90% each | slice 99.5% and 99.0%; top 99.2% and 97.7% | `signoff run --only coverage` | yes |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 25 of 30, its control bar met; top 21 of 30 (one more proved equivalent), its control bar met | `signoff run --only mutants` | no |
| Core clock at SS, 0.63 V, 100 C | 800 MHz (WNS 0) | slice +0.001 ns after its tree and -0.109 ns on its global routes, in func; top -0.471 ns after placement on this commit's RTL, before repair (-0.486 ns, and -0.338 ns after 340 repair moves, on the RTL of commit 213061e) | runs/rcc_slice-flow-4.rst, runs/rcc-place-3.rst | no |
| Cells per slice, synthesized | at most 72,000 (1.5 x 48,000) | 60,493; 66,403 after the clock tree | runs/rcc_slice-flow-4.rst | yes |
| Top's own cells, synthesized | at most 48,000 (1.5 x 32,000) | 139,790 on the RTL of commit 213061e, 141,225 on this commit's | runs/rcc-place-3.rst, with the count by unit | no |
| Cells as placed in total | about 112,000 | about 410,000 (4 x 66,700 after the slice's tree, and the top's own logic at synthesis) | runs/rcc_slice-flow-4.rst and the top's synthesis | no |
| Slice utilization at the start | 53% | 53.0% (core 246.7 x 104.2 um) | CI floorplan check on commit b910387 | yes |
| Slice-to-slice channel | at most 10 um | 4.32 um | flow/rcc/config.mk | yes |
| SLVT share of cells | at most 32% | slice 17.3% after its tree; top 18.4% at detailed placement before repair | runs/rcc_slice-flow-4.rst, the top's placement | yes |
| Hold buffers and delay cells | under 10% of area | slice 5.1% (4,616 cells) after global routing | runs/rcc_slice-flow-4.rst | yes |
| Scan chains per level balanced | within 5% | slice 4 x 2,248 (0%), top 4,197 to 4,198 (0.02%) | `make check-scan-chains` | yes |
| Static IR drop per rail | slice 0.5%, top 1.9% | not measured (no whole sign-off run) | | open |
| Murphi models | no error within 5 minutes each | pass | `make model` | yes |

## What is closed and what is open

Built: the whole RTL of slice and top at full size, two Murphi models (run by
`make model`, outside CI), a self-checking top-level testbench with a per-QP
reference model and a context memory model, constraints of both levels in the
`func`, `shift` and `mbist` modes, the flow of both levels on ORFS with scan
swap and placement-ordered chains, and the slice flow's clock tree, routing,
GDS and view targets. Every bench run passes at both levels, and the workload
meets its throughput goals.

Open, each with its figure in `signoff/pending`:

- Timing: on the widened outline the slice met setup and hold after its
  clock tree and reads -109 ps on its global routes; its detailed routing
  has not finished. The top missed by 931 ps after placement on cones 30 to
  47 cells deep, by 486 ps after a first round of pipelining, and by 471 ps
  after a second round that clears every failing endpoint of the top's own
  logic in synthesis without wires (worst +0.102 ns). The worst cone placed
  runs from the context memory port's state through the fill and evict
  engine and the record inbox into the rewind engine, 29 to 34 cells deep
  with 11 to 16% of it in wire, and needs another register stage. The top
  has no clock tree on views of the slice after its tree.
- Size: the top's own logic is about 2.9 times the specification's size
  bound, most of it in the refill engine, the record inbox and the fill and
  evict engine of the boundary extension, and the total is near 3.4 times
  the planned 112,000 cells (runs/rcc-place-3.rst lists the count by unit).
- Not run yet: the routed views, the whole sign-off run in every mode, flat
  timing, the routed-netlist MBIST simulation and scan shift simulation on
  routed netlists, and IR drop. Their make targets exist (`make checks`) and
  fail plainly while their inputs are missing.
- Top floorplan: the macro placer moves each slice onto the track grid by
  0.072 um, so `u_slice1` ends at 503.136 um, past the core's edge at
  503.064 um. In the flow's own mode with propagated clocks, hold repair
  takes the `pclk` to `clk` crossings as paths to fix (about 850 ps of `clk`
  tree against a short `pclk` tree); the flow mode needs an exception with
  its reason there, or the trees must be balanced. The top sets no clock
  buffer list, unlike the slice.
- The RTL is not frozen, because the top still needs its pipelining placed
  and checked, and the size is open.

Known weaknesses of the bench and the RTL, found by reading or by runs that
are not part of this commit:

- A request stored at the request arbiter while `rtx_ready` is low can leave
  after the request of a later rewind of the same QP. This was found by
  reading the arbiter; no bench run reaches it.
- The fault in the boundary extension's last-entry index (review row L17) was
  found by the spill run with one of its cases left out. The bench of this
  commit passes on the faulty RTL as well, since no case of it evicts an
  extension owner whose entries wrap.
- Timeouts re-armed by a timeout are not checked for being early, and in
  random traffic a timeout may come up to 5,000 cycles after its deadline
  without a failure, against the 4,096-cycle sweep pass.
- The return of the configuration to its register values after `rst_n` is
  tested with values that the timer windows cannot tell apart.
- The clearing of MBIST fail bits at a new start, and the rule that a start
  bit counts only when its segment was open, are not tested.
- The bench's runs take 35 to 39 s together on a loaded machine, close to
  their 40 s bound.
- The slice's layout in `runs/rcc_slice-flow-4.rst` is of the RTL before the
  L17 fix.

The four-state reset check (`make xcheck`) simulates a netlist that Yosys
converts from the RTL, because Icarus cannot parse the RTL's SystemVerilog; it
finds no unknown control output after reset.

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
  `xcheck-bad`).

On commit b3b6676 a clean run of `bash .ci/run` with an empty build folder and
an empty HOME took 78 minutes on a machine that was also running a detailed
route and other flow jobs: about 40 minutes for the bench, coverage and
mutants of both levels, 4 for the reset check and its bad case, and about 35
for the slice through global placement with its checks, the top's synthesis
and the early checks. The function verdicts are SIGNOFF PARTIAL
with the mutant bars open in `signoff/pending`, which is how CI passes while
they are listed.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (about 6 minutes, outside CI) |
| `make model-variants` | the eight model variants, each of which must fail with its counterexample |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-gds`, `slice-views` | the slice flow stage by stage, each from the database of the stage before; `slice-eco` repairs timing on the routed slice by threshold swaps, then sizing and hold cells with their nets routed again; `make slice-flow` runs them all |
| `make top-slice-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top flow stage by stage; `top-bumps` writes the bump feed points for sign-off |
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
and a plain SDC for each mode. Neither target has run to the end yet,
because the top has not been routed, so their run times are not known.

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
