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

**Status.** The figures below come from runs 019 to 023, on the layouts
that `make` builds from `90feb0a` at the flow's default four threads (runs
020 and 022 rebuilt them on empty build folders from `8305f22` and
`4576b6d`, with the same RTL, constraints and flow, and files equal byte
for byte); the later commits change documents, `runs/`, `signoff/pending`
and the keep lists of the two netlist-start frozen configurations only. Run 019 changed the RTL after the freeze, for the
sustained throughput (see RTL freeze), and laid out both levels again.

- The base revision (980 ps) is signed off on these layouts (run 020):
  ldpc_core SIGNOFF PASS (29 checks, +60.2 ps setup, +7.5 ps hold) and
  ldpc_top SIGNOFF PASS (29 checks, +40.0 ps setup, +6.3 ps hold, 1,590.2
  Mb/s), and the project's own checks pass at 980 ps.
- The final revision (940 ps): **not signed off.** One ECO round a level
  changed 0 of 82,574 instances of the core and 1 of 64,890 of the top (runs
  019, 021 and 022). ldpc_core_940's whole run ended SIGNOFF OPEN, open
  only on frozen, a 'tool:' row (run 020: 28 passed; runs 022 and 023: 29 passed;
  +21.4 ps setup, +7.5 ps hold, 1,657.9 Mb/s). ldpc_top_940's whole run
  ended SIGNOFF OPEN, 29 checks passed and open only on levels, which
  reads the core's OPEN report (runs 021 and 023: +11.4 ps setup, +6.3 ps
  hold, 545.4 mW). The project's own checks of the final revision pass
  (run 023). No other check of the final revision is open.
- The earlier layouts, signed off at 980 ps in release runs (run 017, at
  `bd9faae`) and named release 1.0 at `c7301a3`, sustained 1,482.4 Mb/s in
  the steady-state workload run, below the specification's 1,575 Mb/s; they
  are replaced by these, which are not yet a release: no release run
  (`--release`) and no `make signoff` on a clean checkout has been made of
  them.

What is closed and what is open is listed below.

## RTL freeze

The RTL was frozen at commit `0bf9a2f` (with the bench merge `a47cae6`,
which touched no RTL). An RTL change after it needs a reason from a report,
a review or a failing test. Run 019 made three, each for a failing test or
report:

| commit | change | reason |
| --- | --- | --- |
| `93cda81` | the core's start rule: a new codeblock beside a slot with no iteration left holds its second pass until the other slot's next codeblock joins it; load contexts keep two reads in flight | the steady-state workload run failed its goal: 2,643.2 cycles a codeblock a core against at most 2,488 |
| `e5619aa` | the load context's second read lands in one of two output registers taken in turn, instead of a spare behind one | the top's sign-off size check failed: 48,577 cells against at most 48,000 |
| `90feb0a` | ITER_SHIFT is registered in the core clock before the iteration cap | the top's layout missed by 1.7 ps on the crossing from CONTROL into the cap, with the 20 ps root skew |

The outlines that the layouts are built with:

| level | die (um) | core area (um) | utilization | from |
| --- | --- | --- | --- | --- |
| ldpc_core | 226.80 x 339.12 (76,912 um2) | 224.64 x 336.96 (3:2) | sized for 48% of the routed cells; 48.2% routed | run 014; routed in run 019 |
| ldpc_top | 942.19 x 514.08 (484,360 um2) | 940.03 x 511.92 | 71.5% routed (cells, taps, memories and the cores' outlines) | run 015; routed in run 019 |


## Targets and results

The figures come from runs 019 to 023 (`runs/019-throughput-relayout.rst`,
`runs/020-signoff-relayout.rst`, `runs/021-signoff-940.rst`,
`runs/022-relayout-940-checks.rst`, `runs/023-final-revision-checks.rst`): the testbench, the project's own
checks and the sign-off command on the layouts that `make` builds from
`90feb0a`.

| target | specification | base, 980 ps | final, 940 ps |
| --- | --- | --- | --- |
| core clock period, routed core | the revision's period at every corner | sign-off: +60.2 ps setup (SS), +7.5 ps hold (FF), both modes; SIGNOFF PASS (run 020) | sign-off: +21.4 ps setup (SS), +7.5 ps hold (FF); SIGNOFF OPEN, open only on frozen (runs 020 and 022); the ECO round changed no instance |
| core clock period, routed top | the revision's period at every corner | sign-off: +40.0 ps setup (SS), +6.3 ps hold (FF), both modes, with the 20 ps root skew on the crossings; SIGNOFF PASS (run 020) | sign-off: +11.4 ps setup (SS), +6.3 ps hold (FF), both modes; SIGNOFF OPEN, open only on levels, through the core's report (run 021); the ECO round swapped one cell's threshold voltage (start +1.0 ps, end +4.6 ps setup by the flow's timer) |
| flat timing across both levels | passes in both modes at SS, TT and FF | passes: func +43.4 ps setup at SS, +7.1 ps hold at FF; shift +1,938.8 ps setup at SS, +6.6 ps hold at FF (`make flat-timing`, run 020) | passes: func +4.6 ps setup at SS, +7.1 ps hold at FF; shift +1,938.8 ps setup at SS, +6.6 ps hold at FF (`make own-checks-940`, run 023) |
| ECO disturbance | at most 4% of a level's instances a round | no round | one round a level: 0 of 82,574 instances changed in the core (allowance 3,302) and 1 of 64,890 in the top (a threshold-voltage swap; allowance 2,595) (`scripts/count_eco_changes.py`) |
| throughput at Z = 96, R = 42, six iterations | at least 1,575 Mb/s | 1,590.2 Mb/s, 2,464.0 cycles a codeblock a core, over records 24 to 88 of the steady-state workload run (sign-off `bench` and `goals`) | 1,657.9 Mb/s, the same cycles (the bench at `+period_ns=0.94`) |
| power, sign-off (TT, workload) | (none set) | core 113.6 mW; top 529.8 mW with the four cores (run 020) | core 117.0 mW (runs 020 and 022); top 545.4 mW with the four cores (run 021) |
| static IR drop | 3% a rail: 1.0% core, 2.0% top (plan 0.9% and 1.8%) | core 0.31% on VDD, 0.33% on VSS; top 1.30% on VDD, 1.33% on VSS, at u_core0 (sign-off `ir`, run 020); `make check-ir`: core 0.36%, top 1.48% of 0.63 V, within the plan | core 0.33% on VDD, 0.34% on VSS (runs 020 and 022); top 1.34% on VDD, 1.37% on VSS, at u_core0 (run 021) |
| core size | requirements' estimate 25,000 cells; at most 75,000 by the sign-off limit | 72,841 logic cells (sign-off `size`) | the same netlist |
| top size (own logic) | requirements' estimate 16,000 cells; at most 48,000 by the sign-off limit | 43,982 logic cells (sign-off `size`, run 020) | the same netlist |
| partition outline | 3:2, 48% utilization, M1 to M6, die at most 80,000 um2 | 224.64 x 336.96 um core, 48.2% routed, die 76,912 um2 (`make check-layout-core`; sign-off `goals`) | the same layout |
| top | routes to M7, channels of at most 12 um, die at most 500,000 um2 | three channels of 10.80 um, die 484,360 um2 (`make check-layout-top`) | the same layout but one cell |
| pins | wide interfaces on the north edge: ingress, egress, AXI4-Lite | in order on both levels | the same pins |
| SLVT share | at most 28% | core 6.6%, top 18.2%, whole chip 8.5% | the same cells but one |
| clock insertion, core | 330 ps at SS (the specification, derived from the tree as built) | 310.1 to 312.2 ps from the core's clock pin in the four copies (`make clock-levels`) | the same tree |
| skew between levels at the core ports | 30 ps at SS and FF | SS +0.6 to +20.9 ps, FF +2.1 to +17.0 ps, all four copies | the same tree |
| skew between the clk_core and clk_ctrl pins | 20 ps early or late (integration notes) | held in the top's constraints as an inter-clock uncertainty, proved by sign-off's `slack` | the same constraints at 940 ps |
| hold buffers, core | (none set) | 151 of 82,574 instances (`scripts/count_hold_buffers.tcl`) | the same |
| scan | 8 chains a level, every flop | core: 8 chains of 3,086 to 3,091 flops; top: 8 chains of up to 14,113 flops through the four cores (1,749 own), one lockup latch; both shift clean (`make scan-shift-core`, `scan-shift-top`) | both shift clean on the rounds' netlists |
| reset | no control output unknown after reset | core and top: every control output known within two edges (`make reset-x-core`, `reset-x-top`) | the same on the rounds' netlists |
| testbench coverage | 90% of lines and of branches | core 99.9% / 99.6%, top 99.95% / 99.47% (run 020); CI runs the check at both levels | the same |
| mutants | survivors get better tests | core 100%, control 100%; top 93.3% (28 of 30), control 95% (19 of 20); the three survivors are listed with their reasons in `tb/README.rst` | core 100%, control 100% (runs 020 and 022); top 93.3% (28 of 30), control 95% (19 of 20), the same survivors (run 021) |
| sign-off | SIGNOFF PASS at every level | ldpc_core SIGNOFF PASS (29 checks), ldpc_top SIGNOFF PASS (29 checks) (run 020) | not signed off: ldpc_core_940 SIGNOFF OPEN on frozen alone (29 checks passed, runs 022 and 023), ldpc_top_940 SIGNOFF OPEN on levels alone (30 checks passed, run 023) |


## What is closed and what is open

Closed:
- The specification, the interface specification, the arbiter page and the
  design review, with every review's findings fixed or covered but one
  (below), and the later reading's four cases tested. The core's start rule
  and load path were reviewed again after their change, and the eight
  behaviours that a reader had to guess are written into the documents.
- The reference model, the schedule generator and the Murphi models.
- The RTL of both levels, with run 019's changes (see RTL freeze), and the
  testbench of twelve runs, all passing, also from random and all-ones
  start states: among them the steady-state workload run, which fails above
  2,488 cycles a codeblock a core, and the start rule's directed cases.
- The sustained throughput: 1,590.2 Mb/s at 980 ps, 2,464.0 cycles a
  codeblock a core, against at least 1,575 Mb/s.
- CI runs the coverage check of both levels besides lock, design, bench
  and mutants.
- The top's constraints hold the 20 ps allowed between the clk_core and
  clk_ctrl pins on every crossing, and the integration notes state it.
- The hand-off views: `make views` writes each revision's constraints as
  standalone SDC, one file a level and mode, with the revision's periods.
  The base revision's views were written from run 019's layouts, and the
  top's func file read in a plain OpenSTA session with the views' netlist,
  SPEF and Liberty alone, with no error (+44.2 ps setup, +19.8 ps hold at
  SS). The final revision's views were written from the rounds (run 022),
  every port budget with its reference pin, and both levels' files read in
  the same way, one corner a session, with no error (top func +7.6 ps
  setup at SS, +6.6 ps hold at FF).
- The base revision's layouts (run 019): the core at 48.2% routed within its
  outline, the top on it within its die goals, every port with its buffer,
  151 hold buffers in the core.
- The base revision's sign-off (run 020): ldpc_core SIGNOFF PASS (29
  checks) and ldpc_top SIGNOFF PASS (29 checks), each run to its end.
- The base revision's own checks (run 020): scan shift and four-state reset
  of both netlists, the layout checks of both levels, the clock levels
  (insertion 310.1 to 312.2 ps, levels within 20.9 ps at SS and FF), flat
  timing in both modes at SS, TT and FF, and the IR comparison.
- The final revision's ECO stage: one round a level on sign-off's
  extraction of the base, 0 of 82,574 instances changed in the core and 1 of
  64,890 in the top. The rounds' scan shift, four-state reset and layout
  checks pass, and sign-off's frozen check with the base's netlists as its
  start passes the ports, clock tree and logic at both levels (run 023;
  the top's count is one cell resized).
- The final revision's sign-off runs, each to its end: ldpc_core_940 open
  only on frozen (runs 022 and 023, 29 passed) and ldpc_top_940 open only
  on levels (run 021, 29 passed; run 023, 30 passed); every other check of
  both passes.
- The final revision's own checks (run 023): scan shift, four-state reset,
  layout, clock levels (insertion 310.1 to 312.2 ps, levels within 20.9
  ps), flat timing in both modes at SS, TT and FF, and the IR comparison
  (core 0.38%, top 1.52% of 0.63 V).

Open:
- The final revision (940 ps) is not signed off on run 019's layouts
  (`signoff/pending`, revision-940). The core's round changes no instance,
  so sign-off's frozen check stops on its start ("frozen.start is the
  final layout itself"), a 'tool:' row tried again in runs 019 to 022;
  ldpc_core_940 is open on it alone, and ldpc_top_940 on its levels check
  alone, which reads the core's report. The frozen check from the base's
  netlists (ports, clock tree, logic), the change count and the layout
  checks (pins in order, outline) stand in for it.
- No `make signoff` of either revision on a clean checkout has been made
  for run 019's layouts, and no release run (`--release`): the runs were
  made stage by stage in one build folder. The earlier layouts' were (runs
  017 and 018).
- Two `make` commands on one build folder race on the stages' stamps (run
  020): the flow does not lock its build folder, so runs go through one
  `make` at a time.
- A near-deadline codeblock sent to a core whose other slot is in
  mid-iteration is not tested (design review, review of the start rule).
- Found by reading and not tested: an interrupt cause (NACK, expiry or
  drop) in the cycle or two before a core reset acts may not reach
  IRQ_STATUS, since the reset clears the pulse that carries it to the
  control clock.
- The workload run fixes its window (records 24 to 88) in the generator and
  does not check at run time that every core slot was busy through it.
- In the router's session the hand-off constraints' reference pin for shift
  mode was a register behind a clock gate, whose rising edge OpenSTA does
  not see in that mode; the views are written in OpenROAD for that reason,
  and the clock gates' shift-mode edges were not looked into further.


## Building and testing

You need the installed tools of the ASAP7 flow machine: the sign-off command
`signoff`, OpenROAD and OpenSTA, Verilator 5, Yosys, Python 3.11 with
`venv`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make model` also needs
`rumur` (`apt-get install rumur`).

The test command that CI runs is:

    make ci

It runs the model's self-checks, the ECO change count on its good and bad
rounds, the lock, design, bench, coverage and mutants groups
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

On the flow machine of runs 019 to 023 the layouts take about 20
minutes at 4 threads, and with sign-off's extractions of both base levels,
the ECO rounds and the views about an hour (run 023); a core's sign-off
run 45 to 58 minutes at `-j 7` to `-j 10`, and the top's 2 h 3 min to
2 h 8 min at `-j 12` (runs 020 and 021). On the earlier machine
a top's run took 2 h 34 min to 3 h 5 min at `-j 10` to `-j 14` and both
revisions together about 9 hours (runs 017 and 018). The sign-off runs go
one at a time, by memory: two core runs side by side, or a core's run
beside the top's, left 3 GB or less of the 47 GB, and a guard stopped the
second run five times (runs 019 and 020); a core's run beside the top's
last check, routing, ended (run 020). A top's run at 940 ps beside a CI run
was killed by the kernel's out-of-memory guard, one of its processes
holding 28 GB (run 023). The build folder of
both revisions, with their sign-off runs, takes about 40 GB of disk.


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
