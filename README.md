# Sardonyx-LDPC

Sardonyx-LDPC is a four-core 5G NR LDPC decoder for base graph 2 at lifting
sizes up to 96, built in ASAP7 for a regenerative satellite payload. Each
core decodes with layered offset min-sum on 48 lanes, interleaves two slots
in one pipeline and stops early on a zero syndrome. The top level packs
ingress LLRs, defers up to 16 codeblocks through arrival bursts, dispatches
them earliest deadline first, tracks 64 open codeblocks for HARQ, checks
CRC24B and sends decoded bits with ACK or NACK. The base revision targets
980 ps; the final revision is to reach 940 ps by timing ECO.

![ldpc_core, placed](runs/ldpc_core_place.png)

The design is **not signed off**. The full sign-off has not been run yet;
what is closed and what is open is listed below.

## Targets and results

The figures come from the runs in `runs/runs.rst`, the testbench and the
sign-off command, on the RTL of commit `0a4035a`. A placed figure names the
commit of its netlist; the core's netlist has not changed since `c3b7d03`,
and the top's netlist at `0a4035a` equals the one placed at `c3a1692`.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock period | 980 ps (940 ps final) | core placed at +55.9 ps setup slack, top at +20.9 ps (SS, 5% OCV, 3% uncertainty, before the clock tree) | run 005, `c3b7d03` and `c3a1692` |
| core, routed (clock tree, routing, fill, GDS) | 980 ps at every corner; 0 DRC | +52.8 ps setup, +5.5 ps hold on extracted wires, 0 global overflow, 0 router DRC markers; the sign-off's slack and electrical checks passed the previous route (+69.8 ps, +4.9 ps) | runs 007 and 008, `3232d96` and `becc821` |
| final period, before the ECO | 940 ps | core +17.1 ps; top -17.9 ps on 23 ends (allowance: 2,532 instances) | run 006 |
| throughput at Z = 96, R = 42, six iterations | at least 1,575 Mb/s | 1,665.6 Mb/s | testbench run `workload` |
| cycles per slot-iteration at Z = 96, R = 42 | 394 without holds | 401 | `doc/schedule.rst` |
| core size | 50,000 cells planned (75,000 in the netlist) | 71,697 logic cells | sign-off `size`, `c3b7d03` |
| top size (own logic) | 32,000 cells planned (48,000 in the netlist) | 41,443 logic cells | sign-off `size`, `69d29a4` |
| partition outline | 3:2, 48% utilization, M1 to M6 | 221.40 x 331.56 um, 49.0% | run 005 |
| top | routes to M7, channels of at most 12 um | 926.64 x 506.52 um, 10.8 um channels | run 005 |
| pins | wide interfaces on the north edge: ingress, egress, AXI4-Lite | held by the floorplan check | `make check-floorplan-top` |
| SLVT share | at most 28% (plan: under 20% in the base) | core 3.9%, top 7.6% | run 005 |
| static IR drop | 3% a rail: 1.0% core, 2.0% top (plan 0.9% and 1.8%) | estimates at placement: core 0.65%, top 1.42% (cores' current left out) | run 005 |
| testbench coverage | 90% of lines and of branches | 99.9% of lines, 99.5% of branches | sign-off `coverage`, top, `0a4035a` |
| sign-off | SIGNOFF PASS at every level | not run in full; lock, design, bench and mutants pass on both levels, and so does the early run on both placed levels | CI |

## What is closed and what is open

Closed:
- The specification, the interface specification, the arbiter page and the
  design review, with the review's findings fixed or covered.
- The reference model and the schedule generator, with their self-checks.
- The Murphi models of the open-codeblock table and the arbiter pipeline
  (`make model`); each counterexample became a rule and, where the ports
  allow it, a test.
- The full RTL of both levels at full size, and the testbench of eleven runs,
  all passing; the mutant check passes on both levels.
- Constraints by mode, synthesis, floorplan, power grid, scan flops and
  placement of both levels, within the placed-timing target of the trial
  netlist (no worse than -49 ps).
- The core's netlist is proved equal to its RTL.
- The core's clock tree, routing, fill and final DEF and GDS (`make
  final-core`), with no router DRC marker and positive setup and hold.

Open:
- The top's clock tree, routing and GDS, the views for hand-off, and the
  full sign-off of both levels. The core's clock insertion delay is about 347
  ps at SS against the 200 ps that its abstract and the top's budgets
  assume, and its hold margin at the memories' inputs is 4.9 ps.
- Scan: every flop is a scan flop and 8 chains are stitched in each level,
  but no shift simulation has run through them.
- Gate-level simulation has not run.
- The 940 ps timing of the base layouts and the ECO revision.
- Mutants that survive, each with its reason in `tb/README.rst`: three that
  no port can show, and the rest listed there with their tests.
- The IR-drop figures above are the placement's own estimates, not the
  sign-off's.

## Building and testing

You need the installed tools of the ASAP7 flow machine: the sign-off command
`signoff`, OpenROAD and OpenSTA, Verilator 5, Yosys, Python 3.11 with
`venv`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make model` also needs
`rumur` (`apt-get install rumur`).

The test command that CI runs is:

    make ci

It runs the model's self-checks, the lock, design and bench groups of the
sign-off on both levels, the core's flow through placement with the
floorplan check and its wrong floorplans, the proof that the core's netlist
equals its RTL, and the early sign-off of both levels, and ends with a count
of passed and failed steps. Other targets: `make place-core`, `make
place-top`, `make picture-core`, `make model` (the Murphi models, outside CI)
and `make roms` and `make cases` (the generated files).

## Documents

- `doc/architecture.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and every outcome at the ports.
- `doc/arbiter.rst`: the arbiter's pipeline and what the Murphi models found.
- `doc/schedule.rst`: the schedule and its cycles per iteration.
- `doc/design_review.rst`: the review findings and their covers.
- `doc/integration.rst`: notes for chip integration.
- `tb/README.rst`: the testbench's runs.
- `tools/README.rst`: the tools and the steps they run.
- `runs/`: the run table and the record of each run that decided something.
