# Sardonyx-LDPC

Sardonyx-LDPC is a four-core 5G NR LDPC decoder for base graph 2 at lifting
sizes up to 96, built in ASAP7 for a regenerative satellite payload. Each
core decodes with layered offset min-sum on 48 lanes, interleaves two slots
in one pipeline and stops early on a zero syndrome. The top level packs
ingress LLRs, defers up to 16 codeblocks through arrival bursts, dispatches
them earliest deadline first, tracks 64 open codeblocks for HARQ, checks
CRC24B and sends decoded bits with ACK or NACK. The base revision targets
980 ps; the final revision is to reach 940 ps by timing ECO.

![ldpc_top, routed, with its four cores](runs/ldpc_top_final.png)

**ldpc_core is signed off** (SIGNOFF PASS on the layout that the committed
flow builds, `ce3a5c9`, and before it on that of `4ea7ff4`; runs 011 and
012). **ldpc_top is not**: its first whole sign-off run (run 012)
reached every check and failed five. Three of them (LVS, setup, an unbounded
crossing) are fixed in the flow and constraints since (`d06b3c6` to
`ce3a5c9`), which changes both layouts; two (power and IR drop) cannot run
while the top's limits name a memory that only the cores hold. The RTL is
frozen. What is closed and what is open is listed below.

## RTL freeze

The RTL is frozen at commit `0bf9a2f` (with the bench merge `a47cae6`, which
touched no RTL). From then on an RTL change needs a reason from a report, a
review or a failing test. The outlines that the layouts were built with:

| level | die (um) | core area (um) | utilization | from |
| --- | --- | --- | --- | --- |
| ldpc_core | 223.56 x 333.72 | 221.40 x 331.56 (3:2) | sized for 48% at the first synthesis; 49.0% placed, 51.3% routed | runs 005 and 008 |
| ldpc_top | 929.23 x 508.68 | 927.07 x 506.52 | 71.1% routed (cells, taps, memories and the cores' outlines) | run 010 |

## Targets and results

The figures come from the runs in `runs/runs.rst`, the testbench, the
project's own checks and the sign-off command. Two layouts are meant:

- the layouts of `4ea7ff4`, which are those of runs 008 (core) and 010 (top),
  rebuilt in run 012 with the same figures; the top's first whole sign-off
  run (run 012) and the own checks read these;
- the layouts of `ce3a5c9` (the committed flow, which `make` builds): ports
  with drivers of their own, and the top's constraints with the scan fixes.
  The core's whole run passed on it; of the top, sign-off's timing groups,
  LVS and the level check passed on it in partial runs (run 012).

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock period, routed core | 980 ps at every corner | sign-off: +45.0 ps setup (SS), +6.1 ps hold (FF), both modes (layout of `4ea7ff4`: +67.9 and +5.4 ps) | ldpc_core's SIGNOFF PASS, run 012 |
| core clock period, routed top | 980 ps at every corner | sign-off, layout of `ce3a5c9`: +45.1 ps setup (SS), +6.6 ps hold (FF), slack check passes in both modes; layout of `4ea7ff4`: -169.4 ps on scan paths only, fixed since; flat across both levels (`ce3a5c9`): +12.2 ps setup at SS, and at FF 13 ingress inputs -7.8 ps of hold against the chip-wide mean clock (**missed**, own check) | run 012, `make flat-timing` |
| final period, before the ECO | 940 ps | routed core: -4.4 ps on 2 ends of the shift-modulo unit (ECO allowance 3,983 instances; +14.0 ps on `4ea7ff4`); routed top: -26.6 ps on one end of the arbiter (allowance 2,286; -0.4 ps on one end of the dispatcher on `4ea7ff4`) | `make routed-940`, runs 010 and 012 |
| throughput at Z = 96, R = 42, six iterations | at least 1,575 Mb/s | 1,665.6 Mb/s | testbench run `workload`; sign-off `goals` |
| core size | 50,000 cells planned (75,000 in the netlist) | 71,697 logic cells | sign-off `size` |
| top size (own logic) | 32,000 cells planned (48,000 in the netlist) | 41,446 logic cells | sign-off `size`, run 012 |
| partition outline | 3:2, 48% utilization, M1 to M6 | 221.40 x 331.56 um; 51.3% routed (**missed**, own check `target`); an outline sized for the routed cells gives 48.6% and +26.5 ps (run 013, not committed) | `make check-layout-core` |
| top | routes to M7, channels of at most 12 um | 10.58, 11.02 and 10.58 um | `make check-layout-top` |
| pins | wide interfaces on the north edge: ingress, egress, AXI4-Lite | in order on both levels | `make check-layout-core`, `check-layout-top` |
| SLVT share | at most 28% | core 5.2%, top 17.0%, whole chip 6.7% (`4ea7ff4`: 5.3%, 19.3%, 7.2%) | `make check-layout-top` |
| static IR drop | 3% a rail: 1.0% core, 2.0% top (plan 0.9% and 1.8%) | core 0.38% (sign-off; 0.31% on `4ea7ff4`); top 0.91% (router's grid analysis, cores' current left out; sign-off's check cannot run at the top, see below) | run 012; `make check-ir` |
| clock insertion, core | 200 ps at SS (plan) | 309.5 ps from the core's clock pin (**missed**; 314 ps on `4ea7ff4`); the top's tree is balanced to it, so the top's registers are clocked at about 640 ps | `make clock-levels` |
| skew between levels at the core ports | 30 ps (plan) | at SS u_core0 -30.6 ps (**missed**), u_core1 to u_core3 -7.5 to -27.4 ps; at FF within 17.4 ps (`4ea7ff4`: u_core0 -39.5 ps) | `make clock-levels` |
| scan | 8 chains a level, every flop | core: 8 chains of 3,086 to 3,089 flops; top: 8 chains of 13,798 to 13,811 flops through the four cores, one lockup latch; both shift clean on both layouts | `make scan-shift-core`, `scan-shift-top` |
| reset | no control output unknown after reset | core and top: every control output known within two edges, on both layouts | `make reset-x-core`, `reset-x-top` |
| testbench coverage | 90% of lines and of branches | core 99.9% / 99.6%, top 99.95% / 99.5% | sign-off `coverage`, run 012 |
| sign-off | SIGNOFF PASS at every level | ldpc_core: SIGNOFF PASS (27 checks, layouts of `4ea7ff4` and `ce3a5c9`); ldpc_top: SIGNOFF FAIL on `4ea7ff4` (24 passed; power, ir, lvs, slack and constrained failed); on `ce3a5c9` the timing groups (slack, constrained, exceptions, sdc), lvs and levels pass in partial runs | run 012 |

## What is closed and what is open

Closed:
- The specification, the interface specification, the arbiter page and the
  design review, with both reviews' findings fixed or covered, and the
  four cases of a later reading tested (none held).
- The reference model, the schedule generator and the Murphi models.
- The full RTL of both levels, frozen; the testbench of twelve runs, all
  passing, also from random and all-ones start states.
- Both levels routed to GDS with no router marker (`make final-top`), the
  core's views written from its routed layout one corner a session, and the
  hand-off views gathered by `make views`.
- Scan: flops swapped after the floorplan, 8 chains a level stitched by
  location, the top's chains running through its own flops and then the
  four cores, with a lockup latch where a chain passes from clk_ctrl to
  clk_core; the shift simulation passes through every chain of both final
  netlists.
- The four-state reset simulation of both final netlists.
- ldpc_core's sign-off: SIGNOFF PASS on the layout that the committed flow
  builds (run 012), and before it on the frozen RTL (runs 011 and 012), after the
  two faults of its first run (run 009) were fixed.

Open:
- ldpc_top's sign-off. Its first whole run (run 012, layout of `4ea7ff4`,
  2 h 42 min alone on the machine) failed lvs (the cores' two reserved
  status bits joined inside the core), slack (scan paths timed in one cycle
  in the func mode) and constrained (scan_in[0] budgeted against the wrong
  clock); these are fixed in `d06b3c6` to `ce3a5c9`, and sign-off's timing
  groups, LVS and the level check pass on the new layout (run 012, partial
  runs), but the whole run has not been repeated on it. Its power and IR checks cannot run: the
  specification's limits for the top give a power for fakeram_256x128,
  which only the cores hold, and the command wants each memory named there
  in the top's layout. Both stand in `signoff/pending`.
- The own checks ran on both layouts; the table gives the committed one's
  figures, with those of `4ea7ff4` in brackets.
- The core's utilization: 51.3% routed against the specification's 48%. An
  outline sized for the routed cells meets it at 48.6%, with +26.5 ps of
  setup and 12.3 ps short at 940 ps (run 013); it is not committed.
- The core's clock insertion (314 ps against the plan's 200 ps) and the skew
  between levels at u_core0 (-39.5 ps against 30 ps).
- Flat timing across the hierarchy (`make flat-timing`, both netlists with
  each core copy's extracted wires, layout of `ce3a5c9`): at SS in the func
  mode the chip has +12.2 ps of setup, equal to the top's own flow figure,
  and the paths that cross into or out of the cores +72.5 ps at worst; at FF
  13 ingress inputs miss hold by up to 7.8 ps, timed against the chip-wide
  mean clock that the flat session takes as the ports' reference (the top's
  own run takes the top's registers, and passes). Scan data is left out in
  the func mode, where scan_en is held low.
- The 940 ps ECO revision.
- Mutants that survive at the top, each with its reason in `tb/README.rst`.

## Building and testing

You need the installed tools of the ASAP7 flow machine: the sign-off command
`signoff`, OpenROAD and OpenSTA, Verilator 5, Yosys, Python 3.11 with
`venv`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make model` also needs
`rumur` (`apt-get install rumur`).

The test command that CI runs is:

    make ci

It runs the model's self-checks, the lock, design, bench and mutants groups
of the sign-off on both levels, the core's flow through placement with the
floorplan check and its wrong floorplans, the proof that the core's netlist
equals its RTL, and the early sign-off of both levels, and ends with a count
of passed and failed steps.

`make signoff` rebuilds both levels from the checkout to GDS (synthesis,
floorplan, placement, clock tree, routing and final stages, with the core's
views between them), runs the sign-off command on the core and then on the
top, and then the project's own checks: the scan shift and reset
simulations (`scripts/sim.mk`), the layout, IR, clock-level and flat-timing
checks (`scripts/checks.mk`) and the 940 ps timing of the routed levels. On
the flow machine the layouts take about 50 minutes at 4 threads; the
core's sign-off run about an hour and the top's 2 h 45 min at `-j 10`, the
top's alone on the machine (its own process holds up to 26 GB), most of it
in the DRC deck and the router's check. Other targets: `make final-core`,
`make final-top`, `make views`, `make pictures`, `make check-cases` and
`make sim-faults` (the own checks' wrong inputs), `make model` (the Murphi
models, outside CI) and `make roms` and `make cases` (the generated files).

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF
PASS signs a level off. The tools and the steps they run are listed in
`tools/README.rst`.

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
