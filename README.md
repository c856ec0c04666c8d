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

Bench figures come from `make bench` on the commit that carries this README.
Flow figures name their record in `runs/`; the slice's third placement and
its clock tree ran on the RTL of commit 5a686ff, and the top's synthesis and
placement on RTL from before the boundary extension. Flow figures rest on the
macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| ACK events per 1,000 cycles, workload at most 95% hits | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Transmit events per 1,000 cycles, same run | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Hit rate of the workload | at most 95% | 93% | bench `+test=workload` | yes |
| NAK hit, `ack_data` pin to `rtx_data` pin | at most 11 cycles | 9 | bench `+test=nak_latency` | yes |
| MBIST of all 23 macros through the TAP at 25 MHz | at most 50,000 core cycles | 7,540, every macro reads pass | bench `+test=mbist` | yes |
| Bench runs passing, both levels | 11 of 11 | 11 of 11 | `make bench` | yes |
| Line and branch coverage | at least 90% each | top 99.2% and 97.8% | `signoff run --only coverage` | yes |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 23 of 30 and 13 of 20; top 17 of 30 and its control bar met | `signoff run --only mutants` | no |
| Core clock at SS, 0.63 V, 100 C | 800 MHz (WNS 0) | slice WNS -0.018 ns in func after the clock tree, wires estimated; top -0.082 ns after placement and repair, against the slice's placed abstract | runs/rcc_slice-cts.rst, runs/rcc-place-2.rst | no |
| Cells per slice, synthesized | at most 72,000 (1.5 x 48,000) | 60,493; 66,403 after the clock tree | runs/rcc_slice-flow-4.rst | yes |
| Top's own cells, synthesized | at most 48,000 (1.5 x 32,000) | 139,790 on the RTL of commit 213061e | flow synthesis (`make top-synth`), runs/rcc-synth.rst for the count by unit | no |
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

- Timing: the slice has a clock tree and misses 800 MHz by 18 ps with
  estimated wires; its detailed routing has not finished. The top misses by
  82 ps after placement and repair (the slices' scan outputs, then a
  37-level cone from the fill and evict engine into the rewind engine, which
  needs a pipeline stage), and has no clock tree yet.
- Size: the top's own logic is about 1.7 times the specification's size
  bound, and the total as placed is near three times the planned 112,000
  cells (runs/rcc-synth.rst lists the count by unit).
- Not run yet: the routed views, the whole sign-off run in every mode, flat
  timing, the routed-netlist MBIST simulation and scan shift simulation on
  routed netlists, and IR drop. Their make targets exist (`make checks`) and
  fail plainly while their inputs are missing.
- The slice was widened to 248.832 um and the top to 504.144 x 336.15 um for
  the netlist with the boundary extension. No flow run has used this outline
  beyond the CI's global placement, and the bump feed points in
  `signoff/rcc_bumps.toml` still come from the earlier 469.584 x 313.2 um
  floorplan, so `make top-bumps` must write them again before a top sign-off
  run.
- The RTL is not frozen.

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

On commit b910387 a clean run of `bash .ci/run` with an empty build folder and
an empty HOME, on a machine that was also running flow jobs, took about 10
minutes for the bench, coverage and mutants of each level, 4 for the reset
check, 20 for the slice through global placement with its checks, and more
than 20 for the top's synthesis, which has grown with the boundary
extension. The function verdicts are SIGNOFF PARTIAL with the mutant bars
open in `signoff/pending`, which is how CI passes while they are listed.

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
