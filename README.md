# Cheney-RCC

The RCC is the send-side retransmission context cache of one transport
pipeline of an 800 Gb/s RDMA NIC. It takes one ACK/NAK event and one transmit
event per cycle, keeps the retransmission state of each queue pair (QP) in a
4-way cache of 2,048 contexts spread over four slices, fetches and evicts
contexts through a credit-based context memory port, and issues retransmit
requests on NAKs and timeouts. It is built in ASAP7 at 800 MHz as a top level
`rcc` with four hardened `rcc_slice` partitions and 23 SRAM macros, with full
scan, MBIST on every macro and an IEEE 1149.1 TAP.

![Placed slice, estimated routing congestion](runs/rcc_slice-place-2.png)

The design is **not signed off**. It has not been routed, and the open items
are listed below and in `signoff/pending`.

## Targets and results

Figures from the bench come from `make bench` on commit bfb9e84. Figures from
the flow name their record in `runs/`; the second slice placement and the
top's attempt ran on the RTL as it stood between commits 80ba986 and 7982b34.
Flow figures rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| ACK events per 1,000 cycles, workload at most 95% hits | at least 1,000 | 975 | bench `+test=workload` | no |
| Transmit events per 1,000 cycles, same run | at least 1,000 | 999 | bench `+test=workload` | no |
| Hit rate of the workload | at most 95% | 93% | bench `+test=workload` | yes |
| NAK hit, `ack_data` pin to `rtx_data` pin | at most 11 cycles | 9 | bench `+test=nak_latency` | yes |
| MBIST of all 23 macros through the TAP at 25 MHz | at most 50,000 core cycles | 7,540, every macro reads pass | bench `+test=mbist` | yes |
| Bench runs passing | 11 of 11 | 9 of 11 (hot_qp and spill fail) | `make bench` | no |
| Core clock at SS, 0.63 V, 100 C | 800 MHz (WNS 0) | slice WNS -0.526 ns after detailed placement; top not placed | runs/rcc_slice-place-2.rst | no |
| Cells per slice, synthesized | at most 72,000 (1.5 x 48,000) | 52,711 | runs/rcc_slice-place-2.rst | yes |
| Top's own cells, synthesized | at most 48,000 (1.5 x 32,000) | 80,669 | runs/rcc-place.rst | no |
| Slice utilization at the start | 53% | 53.5% (core 229.4 x 104.2 um) | CI floorplan check | yes |
| Slice-to-slice channel | at most 10 um | 4.32 um | runs/rcc-floorplan.rst | yes |
| SLVT share of cells | at most 32% | 17.1% (slice) | runs/rcc_slice-place-2.rst | yes |
| Scan chains per level balanced | within 5% | slice 4 x 2,248, 0% | runs/rcc_slice-place-2.rst | yes |
| Hold buffers | under 10% of area | not measured (no clock tree yet) | | open |
| Static IR drop per rail | slice 0.5%, top 1.9% | not measured (not routed) | | open |
| Murphi models | no error within 5 minutes each | pass (146 s and 94 s of checking) | `make model` | yes |

## What is closed and what is open

Built: the whole RTL of slice and top at full size, two Murphi models (run by
`make model`, outside CI), a self-checking top-level testbench with a per-QP
reference model and a context memory model, constraints of both levels in the
`func`, `shift` and `mbist` modes, and the flow of both levels on ORFS with
scan swap and placement-ordered chains. The slice is placed; the top is
synthesized and floorplanned against views of the placed slice.

Open, each with its figure in `signoff/pending`:

- `hot_qp`: one QP at one ACK and one transmit event per cycle stalls both
  ports (R4), because every new boundary of such a QP spills through the
  top. A spill buffer in each slice was tried and fixed this phase of the run,
  but it lengthened the slice's S3 path from about 45 to 77 gate levels and
  was not merged.
- `spill`: 921 transmit events per 1,000 cycles while 100 cold QPs are filled,
  against a floor of 950; with other seeds some requests after a rewind name
  a wrong WQE index or offset.
- Throughput of the workload just under one event per cycle (975 and 999).
- Timing: the slice misses 800 MHz by 0.526 ns after placement, on wide
  fan-out of the S3 forwarding select into the replacement state. The top has
  not been placed.
- Size: the top's own logic is about 1.7 times the specification's size.
- Not run yet: clock trees, routing, GDS and the hand-off views, the whole
  sign-off run in every mode, coverage, mutants (they need every bench run to
  pass), gate-level simulation, the scan shift simulation, flat timing and IR
  drop.

The four-state reset check (`make xcheck`) simulates a netlist that Yosys
converts from the RTL, because Icarus cannot parse the RTL's SystemVerilog; it
finds no unknown control output after reset.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run --only lock,design,bench` at both levels (the slice is tested
  where it stands in the top's bench, as `dut.u_slice0` and its copies),
- the slice flow through global placement with a gate that fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply (`ci-slice-gpl`),
- the floorplan and scan target check on that placement, and the same check on
  a bad settings file, which must fail (`ci-floorplan`, `ci-floorplan-bad`),
- synthesis of the top against an abstract of that slice, and
  `signoff run --early` on both levels (`ci-top-synth`, `ci-early`),
- the four-state reset check in Icarus and its bad case (`xcheck`,
  `xcheck-bad`).

A clean run of `bash .ci/run` took 29 minutes on commit bfb9e84 with an empty
build folder and an empty HOME: about 5 minutes for the bench and the reset
check, 10 for the slice through global placement, 8 for the top's synthesis
and 5 for the early checks. The bench verdicts are SIGNOFF PARTIAL with the two
failing runs open in `signoff/pending`, which is how CI passes while they are
listed.

Other targets:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (about 6 minutes, outside CI) |
| `make model-variants` | the eight model variants, each of which must fail with its counterexample |
| `make slice-place`, `make top-place` | the full flow of a level through placement |
| `make mutants` | `signoff run --only mutants` at both levels (not yet meaningful, see below) |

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
