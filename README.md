# Sardonyx-LDPC

Sardonyx-LDPC is a four-core 5G NR LDPC decoder for base graph 2 at lifting
sizes up to 96, built in ASAP7 for a regenerative satellite payload. Each
core decodes with layered offset min-sum on 48 lanes, interleaves two slots
in one pipeline and stops early on a zero syndrome. The top level packs
ingress LLRs, defers up to 16 codeblocks through arrival bursts, dispatches
them earliest deadline first, tracks 64 open codeblocks for HARQ, checks
CRC24B and sends decoded bits with ACK or NACK. Two revisions ship: the
base revision at 980 ps and the final revision at 940 ps (clk_ctrl at twice
the period), reached by timing ECO rounds on the base's routed databases.

![ldpc_top, routed, with its four cores](runs/ldpc_top_final.png)

**Status.** Release 1.0 is the commit that carries this README. Its
figures come from two `make signoff` runs on clean checkouts, one a
revision: the base revision from `bd9faae` (run 017) and the final
revision from `6e8c11b` (run 018). Both rebuilt the layouts that run 015
signed off, byte for byte; the commits after `bd9faae` leave the flow's
inputs of the routed layouts unchanged, and those after `6e8c11b` add only
`make checksums` (the layouts' SHA-256, `runs/018-checksums.txt`) and
documents.

- The base revision (980 ps) is signed off: SIGNOFF PASS for ldpc_core
  (29 checks) and ldpc_top (30 checks) in release runs (`--release`) of
  `make signoff REVISIONS=980`, with every own check passing (run 017).
- The final revision (940 ps) is **not signed off**. Its release runs from
  `make signoff REVISIONS=940` give SIGNOFF FAIL: the core passes every
  check but frozen (28 checks pass: +20.5 ps setup, +13.6 ps hold, 112.4
  mW, 1,736.5 Mb/s), and the top had passed each of its checks that had ended but frozen (24 pass, among them slack at +32.2 ps setup and +6.4 ps hold, power, drc, lvs, equiv, gatesim and mutants) when the session's time ran out, with IR, routing, levels, goals and record still running (run 018; the top's whole run of the same layout at 940 ps passed IR and routing, run 016). Both levels meet
  940 ps on sign-off's extraction of the base, so the ECO rounds changed
  no instance and the revision's layouts are the base's; sign-off's frozen
  check cannot compare a layout with an equal start and stops, so frozen
  stays open in `signoff/pending` as a 'tool:' row for each level. Three
  starts were tried (the base's DEF, its database, its netlist); the
  netlist start passes ports, netlist, clock tree and logic at both levels
  with 0 changes, and the own change count and layout checks stand in for
  pins, pin order and outline. The hand-off goes on from these layouts.
- Both revisions together take about 9 hours in one `make signoff`, more
  than a working session on this machine, so they were made one revision
  a make.

The RTL is frozen. What is closed and what is open is listed below.

## RTL freeze

The RTL is frozen at commit `0bf9a2f` (with the bench merge `a47cae6`, which
touched no RTL). From then on an RTL change needs a reason from a report, a
review or a failing test. The outlines that the layouts are built with:

| level | die (um) | core area (um) | utilization | from |
| --- | --- | --- | --- | --- |
| ldpc_core | 226.80 x 339.12 (76,912 um2) | 224.64 x 336.96 (3:2) | sized for 48% of the routed cells; 48.0% routed | run 014 |
| ldpc_top | 942.19 x 514.08 (484,360 um2) | 940.03 x 511.92 | 71.2% routed (cells, taps, memories and the cores' outlines) | run 015 |

## Targets and results

The figures come from the runs in `runs/runs.rst`, the testbench, the
project's own checks and the sign-off command, on the layouts of `6742397`
(core, run 014) and `06fcf06` (top, run 015), which `make` builds from the
checkout and which the final revision's rounds leave unchanged (run 016).

| target | specification | base, 980 ps | final, 940 ps |
| --- | --- | --- | --- |
| core clock period, routed core | the revision's period at every corner | sign-off: +59.3 ps setup (SS), +13.6 ps hold (FF), both modes; SIGNOFF PASS (runs 015 and 017) | sign-off: +20.5 ps setup (SS), +13.6 ps hold (FF), both modes; every check passes but frozen (tool row) (run 016, and the release run of run 018) |
| core clock period, routed top | the revision's period at every corner | sign-off: +51.0 ps setup, +6.4 ps hold; SIGNOFF PASS (runs 015 and 017) | sign-off: +32.2 ps setup (SS), +6.4 ps hold (FF), both modes; every check passes but frozen (tool row) and levels, which is open while the core is (run 016); the same slack in the release run of run 018 |
| flat timing across both levels | passes in both modes at SS, TT and FF | func +30.0 ps setup (SS), +5.8 ps hold (FF); shift +5.8 ps hold (FF) (`make flat-timing`, runs 015 and 017) | func +11.2 ps setup (SS), +5.8 ps hold (FF); shift +5.8 ps hold (FF) (`make flat-timing CORE_PERIOD=940`, run 016) |
| ECO disturbance | at most 4% of a level's instances a round | no round | one round a level: 0 of 81,655 (core) and 0 of 57,365 (top) changed (`scripts/count_eco_changes.py`, runs 016 and 018); sign-off's frozen check with the base's netlist as its start: ports, netlist, clock tree and logic unchanged, 0 cells added, removed or resized, at both levels (run 018) |
| throughput at Z = 96, R = 42, six iterations | at least 1,575 Mb/s | 1,665.6 Mb/s (sign-off `goals`, run 015) | 1,736.5 Mb/s (the bench at 940 ps, sign-off of the core, runs 016 and 018) |
| power, sign-off (TT, workload) | (none set) | core 109.1 mW; top 510.0 mW with the cores (run 015) | core 112.4 mW; top 524.7 mW with the cores (run 016) |
| static IR drop | 3% a rail: 1.0% core, 2.0% top (plan 0.9% and 1.8%) | core 0.27%; top 1.25% on VDD, 1.28% on VSS (sign-off, run 015) | core 0.29%; top 1.29% on VDD, 1.32% on VSS, worst in u_core0 (sign-off, run 016) |
| core size | requirements' estimate 25,000 cells; planned 72,000 from the first synthesis (the specification's Size section) | 71,697 logic cells (sign-off `size`) | the same netlist |
| top size (own logic) | requirements' estimate 16,000 cells; planned 41,500 from the first synthesis after the queues were cut (93,753 at the first synthesis) | 41,462 cells (synthesis, run 015) | the same netlist |
| partition outline | 3:2, 48% utilization, M1 to M6, die at most 80,000 um2 | 224.64 x 336.96 um core, 48.0% routed, die 76,912 um2 (`make check-layout-core`; sign-off `goals`) | the same layout (`make own-checks-940`) |
| top | routes to M7, channels of at most 12 um, die at most 500,000 um2 | three channels of 10.80 um, die 484,360 um2 (`make check-layout-top`) | the same layout |
| pins | wide interfaces on the north edge: ingress, egress, AXI4-Lite | in order on both levels | the same layout |
| SLVT share | at most 28% | core 6.8%, top 15.0%, whole chip 8.0% | the same cells |
| clock insertion, core | 330 ps at SS (the specification, derived from the tree as built; the plan's first estimate was 200 ps) | 314.9 to 318.0 ps from the core's clock pin in the four copies (`make clock-levels`) | the same tree |
| skew between levels at the core ports | 30 ps at SS and FF | SS +5.8 to +21.5 ps, FF +4.0 to +15.6 ps, all four copies | the same |
| hold buffers, core | (none set) | 176 of 81,655 instances (17,893 of 99,582 before run 014; `scripts/count_hold_buffers.tcl`) | the same |
| scan | 8 chains a level, every flop | core: 8 chains of 3,086 to 3,089 flops; top: 8 chains of 13,811 flops at most through the four cores, one lockup latch; both shift clean (`make scan-shift-core`, `scan-shift-top`) | both shift clean on the round's netlists (runs 016 and 018) |
| reset | no control output unknown after reset | core and top: every control output known within two edges (`make reset-x-core`, `reset-x-top`) | the same on the round's netlists (runs 016 and 018) |
| testbench coverage | 90% of lines and of branches | core 99.9% / 99.6% (run 015) | the same (runs 016 and 018) |
| mutants | survivors get better tests | core 100% (run 015); top 93.3% (28 of 30), control 95% (19 of 20) (release run, run 017); the three survivors are listed with their reasons in `tb/README.rst` | core 100%, control 100% (runs 016 and 018); top 93.3% (28 of 30), control 95% (19 of 20) (run 018) |
| sign-off | SIGNOFF PASS at every level | ldpc_core SIGNOFF PASS (29 checks) and ldpc_top SIGNOFF PASS (30 checks) in release runs of one `make signoff` on a clean checkout of `bd9faae` (62 min and 3 h 5 min at `-j 10`, run 017); first passed one level at a time (run 015) | not signed off. ldpc_core: SIGNOFF OPEN (28 checks pass, frozen open, run 016); release run from a clean checkout SIGNOFF FAIL on frozen alone, 28 checks pass (run 018). ldpc_top: 28 checks pass, frozen open, levels open with the core (run 016); its release run from a clean checkout passed the 24 checks that had ended but frozen and was cut off by the session's end (run 018) |

## What is closed and what is open

Closed:
- The specification, the interface specification, the arbiter page and the
  design review, with both reviews' findings fixed or covered, and the
  four cases of a later reading tested (none held).
- The reference model, the schedule generator and the Murphi models.
- The full RTL of both levels, frozen; the testbench of twelve runs, all
  passing, also from random and all-ones start states.
- The core's hold buffers at their causes (run 014): 176 remain of 17,893.
- The core's tree, budgeted at 330 ps from the tree as built (314.9 to
  318.0 ps in the four copies), and the skew between the levels within
  21.5 ps at SS and FF in all four copies.
- The core's outline at 48.0% routed, 3:2, and the top on it, both within
  their die goals.
- The base revision's sign-off: SIGNOFF PASS for ldpc_core and for ldpc_top
  at 980 ps in release runs (`--release`) of one `make signoff` on a clean
  checkout of `bd9faae`, with the own checks of that run passing: scan
  shift and four-state reset of both netlists, the layout checks of both
  levels, flat timing at SS, TT and FF in both modes, the clock levels and
  the IR margins (run 017).
- The final revision's ECO stage: one round a level on sign-off's
  extraction of the base, 0 instances changed at either level (allowance
  3,266 and 2,294), since both levels meet 940 ps on that extraction; the
  change count fails a round over 4% (`make eco-count-cases`).
- The final revision's own checks on the round's layouts: scan shift and
  four-state reset of both netlists, the layout checks of both levels, the
  clock levels, and flat timing at 940 ps in both modes at SS, TT and FF
  (func +11.2 ps setup at SS, +5.8 ps hold at FF) (run 016).
- The final revision's `make signoff REVISIONS=940` on a clean checkout
  of `6e8c11b` (run 018): both base levels rebuilt byte for byte, one ECO
  round a level (0 instances changed), release runs at 940 ps in which
  every check but frozen passes at the core (the top: the 24 checks that had ended pass and frozen fails; its run was cut off by the session's end),
  sign-off's frozen check with the netlist start passing at both levels,
  and the own checks on the rounds' layouts passing.
- The hand-off views of both revisions: `make views` writes
  `build/views/980` and `build/views/940` (the second with the ECO scripts
  and each round's change count); the final revision's were written in run
  017.
- The top's early sign-off on its synthesis netlist, now started without
  the flow's variables like every sign-off run: its constraints budget
  scan_in[0] against clk_core until the chains are stitched, which took out
  an unbounded crossing into the cores' scan_in[0]; the routed top
  rebuilds byte for byte (run 017).
- The top's mutants: the four survivors of run 012 are listed with their
  reasons in `tb/README.rst` (one now caught, two equivalent, one that
  moves only timing that the specification leaves free).

Open:
- Sign-off's frozen check at 940 ps at both levels (`signoff/pending`,
  'tool:' rows), so that the final revision is not signed off. Both levels
  meet 940 ps on sign-off's extraction of the base, the rounds change no
  instance, and the check stops on a start equal to the round's layout
  ("frozen.start is the final layout itself"). Three starts were tried:
  the base's final DEF (runs 016, 017 and the release runs of run 018, with
  signoff 1.6d), the base's database (refused for its newer schema, runs
  016 and 017), and the base's final netlist (run 018: ports, netlist,
  clock tree and logic pass with 0 changes at both levels; a netlist cannot
  show pins, pin order or outline, for which the own layout checks and the
  change count stand in).
- The final revision's release runs (run 018) therefore fail: the core on
  frozen alone; the top's on frozen, and it could not pass levels, which needs the core's run to pass. The top's release run was cut off by the session's end before IR, routing, levels, goals and record had ended, so a whole release run of the top at 940 ps is still to be made.
- One `make signoff` of both revisions on a clean checkout (about 9 hours,
  more than a working session here); each revision's was made on its own
  (runs 017 and 018).

## Building and testing

You need the installed tools of the ASAP7 flow machine: the sign-off command
`signoff`, OpenROAD and OpenSTA, Verilator 5, Yosys, Python 3.11 with
`venv`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make model` also needs
`rumur` (`apt-get install rumur`).

The test command that CI runs is:

    make ci

It runs the model's self-checks, the ECO change count on its good and bad
rounds, the lock, design, bench and mutants groups
of the sign-off on both levels, the core's flow through placement with the
floorplan check and its wrong floorplans, the proof that the core's netlist
equals its RTL, and the early sign-off of both levels, and ends with a count
of passed and failed steps.

`make signoff` rebuilds both levels from the checkout to GDS (synthesis,
floorplan, placement, clock tree, routing, the top's balance stage and the
final stages, with the core's views between them), runs the sign-off
command on the base's core and then on the base's top, builds the final
revision (sign-off's extraction of each base level, one ECO round a level,
the core's views of its round) and signs off its core and its top, and then
runs the project's own checks on both revisions: the scan shift and reset
simulations (`scripts/sim.mk`), the layout, IR, clock-level and flat-timing
checks (`scripts/checks.mk`), the 940 ps timing of the routed base, and the
hand-off views (`make views`, into `build/views/980` and `build/views/940`).
`REVISIONS=980` or `REVISIONS=940` runs one revision alone, and
`SIGNOFF_FLAGS=--record` writes a configuration's figures to
`runs/signoff.csv`, as its first run must.

On the flow machine the layouts take about 30 minutes at 4 threads (13
minutes for both levels in run 017); a core's sign-off run 62 to 75
minutes at `-j 6` to `-j 10` and a top's 2 h 34 min to 3 h 5 min at `-j
10` to `-j 14`, so the base revision's `make signoff` took 4 h 55 min (run
017) and both revisions together take about 9 hours. In run 018 the final
revision's core release run took 1 h 49 min at `-j 12` with the top's
extraction beside it, and the top's had not ended after 3 h. The runs go one at a time, by memory: the top's run held 17.5 GB in
its sign-off process and 26 GB in all in run 012, and a core's run 11 GB in
its sign-off process and 12 GB more in each tile of its routing check (run
016). Two core runs side by side, with simulations beside them,
ran the machine short of memory (run 016). The build folder of both
revisions, with their sign-off runs, takes about 40 GB of disk.

Other targets: `make final-core`, `make final-top`, `make views`, `make
pictures`, `make check-cases` and `make sim-faults` (the own checks' wrong
inputs), `make eco-core` and `make eco-top` (timing ECO rounds at 940 ps,
`ECO_ROUNDS` of them), `make own-checks-940`, `make eco-count-cases` (the
change count's wrong inputs), `make model` (the Murphi models, outside CI)
and `make roms` and `make cases` (the generated files). A timing ECO needs
no patch to the RTL; a functional change would come as a patch in `eco/`
applied to a copy.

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
