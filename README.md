# Apus-EDM

Apus-EDM is the exact-data-match fingerprint verifier of a data-loss-prevention
appliance chip. It takes up to four candidate identifiers a cycle from a field
extractor, normalizes and checks each field, hashes it with a 128-bit key, looks
the fingerprint up in a replicated two-choice cuckoo table, and tells the policy
engine which candidates hit and when enough fields of one record have been seen
in one flow. It is built in ASAP7 at 1.17 GHz as four copies of a hardened probe
partition (`apus_probe`) under a top level (`apus_edm`), with 18 SRAM macros.

![Routed top level](doc/images/apus_edm.png)

Release 1.5 is described in [doc/release.rst](doc/release.rst). It lays
both levels out anew, runs P24 (partition) and T36 (top), built by the flow
of commit eb7583e, with three faults of release 1.4 mended:

- `pe_match` is formed where a hit is first presented, so a hit that waits
  inside the block across a `THRESHOLD` write takes the new threshold (see
  "Threshold write against hits in flight" in
  [doc/interface.rst](doc/interface.rst)).
- The memory macro, which the kit gives only a typical view, is timed at SS
  and FF with views scaled by the kit's own cell ratios between corners,
  delays and checks alike (`make macro-views`), and both levels close under
  them. Figures on paths that start or end at one of the 18 macros rest on
  these derived views and are estimates.
- `make flat-timing` fails on negative setup or hold slack in every mode and
  corner, and `make flat-timing-negative` shows it failing.

Release 1.3's RTL, testbench and model are frozen in `rtl/`, `tb/` and
`model/`. The release's sources are that RTL with `eco/counter_clear.patch`
(the statistics counter clear of release 1.4) and
`eco/threshold_presented.patch` applied, which `make eco-copy` writes to
`build/eco/src`. The top is synthesized and signed off from that copy.
Release 1.4's ECO stage, which added the counter clear to release 1.3's
routed top (run E2), is no longer part of the build: its scripts stay in
`flow/eco/` and run at commit 7f89c9e, which also holds release 1.4's
documents. Release 1.3 (runs P17 and T31) is built by commit 610e29f and
documented at f836a16.

Both levels give SIGNOFF PASS, with no sign-off item pending, and at the
release bars (`make release`) both give SIGNOFF PASS, with every recorded
figure reproduced. The project's own checks on the final databases pass:
flat timing across the hierarchy in every mode, scan shift, the floorplan
check, the workload requirements, the four-state run, the credit check, the
kick loop, the hand-off set (72 of 72 figures within 0.048 ps of
sign-off) and the drop analysis (`make ir-maps`, 46 of 46 limits met).

The partition's own drop share, which P22 missed on VSS (0.556% against
0.5%), is met by padding the cells that draw the most power per area in the
partition's detailed placement (0.370%, run P24; see "Power-density
padding" below). The top's clock tree stage now brings the port registers
of `clk` back to their mean arrival: on P24's views the tree builder had put
one 54.0 ps after it, over the 42.7 ps port skew limit (run T35, sign-off
failed on that item alone); T36 reads 12.6 ps.

Neither level was rebuilt to GDS from a clean clone. The CI run
(`.ci/run`) of commit f0c8f62 in a fresh clone with an empty build folder
and HOME passed in 16 min 11 s beside other runs, and the partition it
built through scan stitch (global and detailed placement, scan stitch and
padding list) was byte-identical to P24. Stages 6 to 9 of P24, rebuilt once
in place by `make`, were byte-identical as well. The commits after eb7583e
change documents, run records, the sign-off record, the pending list, the
run named in the clock-cell table and comments only.

Closed in this release: the threshold rule, the macros' corner timing, the
flat check's slack and the partition's own drop share. Nothing is open in
the sign-off or the project's checks. The figures that rest on the derived
macro views are marked as estimates below. Margin given back against release
1.2: the flat clock skew at the slow corner (81.9 ps, limit 100 ps; 46.1 ps
in release 1.2 and 66.2 ps in T34), which comes from the partition's own
spread of 78.7 ps, and the top's hold slack at FF (+9.2 ps at sign-off,
+9.8 ps flat).

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 1.17 GHz (854.7 ps) at SS, 0.63 V, 100 C, hold also at FF | sign-off slack in every mode: partition setup +20.1 ps (the input `dn_valid` into the command queue's count; the banks' reads +25.1 ps, estimate), hold +12.7 ps (run P24); top setup +42.5 ps (`u_flow_ram0`'s read into its own write data, estimate), hold +9.2 ps, the partitions' own minimum period +19.1 ps (run T36); flat across the hierarchy setup +19.1 ps (a partition's key register into a hash round), hold +24.5 ps at SS and +9.8 ps at FF. On release 1.3's layouts the derived macro views give -92.5 ps (partition) and -113.9 ps (top) | met (macro paths estimated) |
| Throughput | 4 lookups a cycle with no inserts pending | 4.000 (testbench workload run) | met |
| Latency | at most 26 cycles | 22 cycles (testbench workload run) | met |
| Workload: every partition probes in every cycle | no idle partition-cycle in the virus window | 0 of 28,000 partition-cycles idle, 109 of them hash passes of inserts (sign-off bench, workload run) | met |
| Workload: distinct identifiers | four distinct identifiers in every cycle | 0 cycles with a repeat (sign-off bench) | met |
| Workload: inserts displace entries | at least one displacing insert in the window | 66 inserts displaced 116 entries (sign-off bench) | met |
| Workload: both flow-table macros accessed every cycle | no idle macro cycle in the window | 0 and 0 idle cycles of 7,000, no `cooc` delay (sign-off bench) | met |
| Size | about 118,000 placed cells | 112,539 synthesized (23,052 a partition, 20,331 in the top, which is synthesized against the partition's timing view) | estimate; no logic added or removed to reach it, and the planned sizes are corrected in the plan |
| Top outline | 1.4:1 at 52% starting utilization, at most 85,820 um2 | 247.536 x 346.680 um (85,816 um2), 1.401:1, 52.1% starting, 53.9% placed (run T36) | met |
| Partition outline | 53% starting utilization, at most 17,990 um2 | 108.864 x 165.240 um (17,989 um2), 52.8% starting, 54.5% placed (run P24) | met |
| Channels | at most 12 um | 11.952 um | met |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified, checked by sign-off routing | met |
| SLVT | at most 25% of instances | 17.3% in the partition, 16.0% over all levels (runs P24 and T36, layout reports) | met |
| Scan | 4 chains a partition, 16 at the top | every chain shifts a pattern through the final netlists, 29,011 scan flops in 16 chains (`make scan-sim`, runs P24 and T36) | met |
| Static drop per rail | 3% at 1.25 times virus power (0.5% partition, 1.9% top at 1x) | sign-off at 1x: partition 0.088% (VDD), top 1.365% (VDD); `make ir-maps` at the project's propagated virus power, top and partitions solved together: 1.380% at 1x and 1.725% at 1.25 times (VSS, `u_probe3`); each level alone: the top 0.939% and 1.173% (VSS), the partition 0.370% at 1x and 0.463% at 1.25 times (VSS) against its 0.5% and 0.625% share (runs P24 and T36) | met |
| Drop at clock cells | 2% at 1.25 times virus power (1.6% at 1x) | `make ir-maps` at the propagated power: 1.378% at 1x and 1.723% at 1.25 times (VSS, `u_probe3`), every copy and rail met (runs P24 and T36) | met |
| Clock skew | 100 ps across the hierarchy | 81.9 ps slow, 47.4 ps fast (flat timing, runs P24 and T36; 46.1 and 38.1 ps in release 1.2, 66.2 and 39.2 ps in T34) | met |
| Memory BIST | all 18 macros, from the register port | passes, and names a stuck bit in every macro, in the testbench on the RTL and in sign-off's gate simulation of the final netlists (bist and bist_fault runs, runs P24 and T36) | met |
| Insert time | each engine step within 50 cycles, an insert of k kicks within 50(k+3) cycles of its broadcast | checked in the partition unit bench on every insert; the top bench does not bound it at the pins (see the verification record) | met in the unit bench |
| Function | testbench, coverage, mutants | 12 runs pass on the patched RTL and the final netlists, the threshold's and the counter clear's cases among them; 99.7% lines and 99.6% branches at the top, 99.4% and 99.2% in the partition; mutants 27 of 30 at the top (20 of 20 control) and 29 of 30 in the partition (20 of 20 control); the survivors are listed below (sign-off of runs P24 and T36) | met |

Sign-off of each configuration (`signoff run signoff/NAME.toml --record`):

| Configuration | Layout | Verdict | Open |
|---|---|---|---|
| `apus_probe` | run P24 | SIGNOFF PASS (28 checks pass) | nothing |
| `apus_edm` | run T36, from the patched sources | SIGNOFF PASS (29 checks pass) | nothing |

The top's outline at 52% did not route in three arrangements that brought all
894 north pins into the spine through its head (runs A1 to A7). The fourth
arrangement gathers the partitions' pins at the channel end of their spine
edges, flips the north pair in y, puts one flow-table macro at each end of
the spine, and registers the north inputs where they enter. Every extractor
pin stands in a head block over the spine and the policy-engine outputs
descend over `u_probe1` (see the run record "Top outline at 52% starting
utilization", runs B1 to B11).

The drop at the partitions' clock cells is held in the grid: the
partition's M5 straps every 0.864 um over its whole width, the top's M8
straps 0.98 um every 3 um, M9 straps 4 um every 10 um on the bump columns,
and M7 every 2.7 um over the partitions, except where the policy-engine pins
descend over `u_probe1`, which keep 5.4 um (records "Supply grid for the
clock cells at the propagated power", "Supply grid for release 1.2's
partition activity" and "Partition drop share at release 1.3").

Power-density padding: the partition's detailed placement propagates the
workload's register activity of all four copies over the placed netlist and
gives each cell whose power per cell area exceeds four times the mean enough
empty sites beside it that its power over the padded width stays within that
cap (at most 8 sites a side); every later stage keeps the padding. The
partition's layout therefore depends on the workload run. In P24 it padded
2,398 cells, which draw 48.8% of the standard cells' power, and the
partition's own share on VSS fell from 0.556% (P22) to 0.370%, with setup
+19.1 ps at the flow's finish (P22: +7.1 ps). A cap of six times the mean
left 0.427% (run P25), and a lower global placement density 0.591% (run
P23); see the record of release 1.5.

The project's propagated activity overstates the power of the XOR cells (67.7 mW
a partition against sign-off's 54.8 mW), so it is the higher estimate, and
the requirement rows are judged on it. With the netlist run's activity
(`make ir-maps IR_ACTIVITY=gate`, 40.3 mW a partition) the same analysis of
release 1.3's layouts met 46 of 46 limits with the partition alone at
0.123% (runs P17 and T31); it was not repeated on P24 and T36.

Mutants that survive the testbench, with the reason each gets no test at the
top. On release 1.5's sources mutant 21 survives as well (sign-off of T36).
The testbench gained three cases for the others: a table clear must end far sooner
than a March test (it caught a mutant of the memory-clear wait counter), for
each of the 40 fingerprint bits the config run builds two fields whose
fingerprints differ only in that bit and share a bucket, and checks that they
never match each other (it caught a stuck fingerprint bit), and the table run
ends with displacing inserts confined to banks 0 and 3 under lookups that all
read those banks, so that only the starvation rule bounds an engine step (it
caught the inverted starvation condition, control mutant 91).

| Level | Mutant | Why there is no test |
|---|---|---|
| top | 8, `cooc.sv`, age sum, bit 1 inverted | equivalent, proven by the equivalence checker in both directions from any start state (`make mutant-proofs`): the inverted bit feeds only the compare with 15, which for a 5-bit sum depends on bit 4 alone |
| top | 10, `ex_ingress.sv`, `skid_valid_q` stuck at 0 in `idle` | the unit changes, since the skid buffer can hold a group behind an empty lane register (refuted by the equivalence checker, `make mutant-proofs`), and the top datapath unit bench catches it; at the top the memory clear waits for eight idle cycles, within which dispatch takes the group, so no testbench run can see it |
| top | 21, `mbist_probe.sv` in `u_probe3`, `bist_busy` stuck at 1 in `bist_busy && march_busy` | during a clear the partition raises `up_bist_busy` and drops `up_clear_busy` three cycles in, but the top reads the two flags only together, and they are busy in the same cycles, so no port or register of the top changes (cycle reasoning, and a side-by-side run of two clear sequencers over 324,723 cycles); the partition unit bench catches it at the partition's pins |
| partition | 8, `sram_256x128.sv`, test write enable stuck at 1 | refuted at the macro's pins by the equivalence checker (a March read drives `we_in` to 1); the argument that the macro returns the old word and the next write restores it is unproven, since a proof needs the macro's behaviour and the March controller |

The sign-off command replaces the partition's mutant 14 (`displace.sv`, bit 1
of `phase` inverted when the engine finishes) and control mutant 91
(`!issue_use[b]` stuck at 1) as equivalent. Its proof, as the command's help
on function checks says in its section on mutants, covers every input from a
start of zeros. `make mutant-proofs` proves both equivalent from any start
state of either unit: mutant 91 with its registers paired one to one, and
mutant 14 under a relation in which `phase[1]` may differ only while the
engine is idle with `phase[0]` set. The checker proves that the relation
holds at the start and after every step, and that the ports are equal under
it (see the record of mutant proofs).

The RTL is frozen, with the outlines above (see the RTL freeze section of the
plan). A later change comes as a patch in `eco/` and needs a reason from a
report, a review finding or a failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the patched copy of the sources (`make eco-copy`), function checks of the sign-off command on it (testbench, coverage, mutants), the partition through placement and scan stitch (with the workload run whose activity sets the padding of its detailed placement), its equivalence with the RTL, the credit check, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the release's sources (the patched copy) through the sign-off command |
| `make unit` | The unit testbenches |
| `make credit-check` | The reorder window's full-queue assertion: quiet in a handshake run, and a run that sends a result without a credit must fail on it |
| `make virus-requirements` | The workload run of the final design (the patched copy) against every condition of its virus window (each partition probes in every cycle, four distinct identifiers a cycle, displacing inserts, both flow-table macros accessed in every cycle); `make signoff` runs it |
| `make xcheck` | Four-state simulation from unknown macro contents; also shows that it fails without a reset |
| `make model` | The Murphi models of the table ordering rules (needs the `rumur` package) |
| `make synth` | Synthesis of both levels |
| `make macro-views` | The memory macro's slow, typical and fast views, scaled from the kit's typical view (`build/macro_views`) |
| `make eco-copy` | The release's sources: the frozen RTL, testbench and model with `eco/counter_clear.patch` and `eco/threshold_presented.patch` applied, in `build/eco/src` |
| `make layout` | Both levels from synthesis to GDS, views and pictures (`build/apus_probe/layout`, `build/apus_edm/layout`) |
| `make eco-diff` | Writes the last patch (`eco/threshold_presented.patch`) again from an edited copy in `build/eco/src` |
| `make eco-bench` | The testbench on the patched copy through the sign-off command (lock, design, bench) |
| `make eco-xcheck`, `make eco-credit-check`, `make eco-unit` | The four-state run, the credit check and the unit benches on the patched copy |
| `make signoff` | `make layout`, the sign-off command on the partition and the top, and every project check below on the final databases (each runs, and the misses are reported at the end) |
| `make scan-sim` | Scan shift through every chain of the final netlists of both levels; also shows that a broken chain fails |
| `make ir-maps` | Static drop at virus activity: the partition against the sign-off, and the top and its four partitions solved as one network at 1x and 1.25 times, with IR maps and the worst clock cells; also shows that a top fed from a quarter of its bumps fails. With `IR_ACTIVITY=gate` it takes the activity of every net from `make virus-activity-gate` and writes to `build/ir_gate` |
| `make floorplan-check` | Starting utilization (52% top, 53% partition), placed utilization, keep-outs, pin sides, macro orientation, Vt mix and chains of both placed levels |
| `make equiv-top` | Equivalence of the top's synthesized netlist with the RTL, the partitions and macros compared at their pins |
| `make ir-orient-check` | The drop solve's placement of a partition in each orientation: a round trip of points, four copies of a small partition in MX, R180, R0 and MY about one bump that must read the same drop, and a misread orientation that the join must refuse |
| `make grid-orient-check` | The top grid over the placed partitions: every copy, flipped or not, must get the same count of M7 straps and of vias onto its M6 pins |
| `make mutant-proofs` | Equivalence proofs of the surviving mutants against the original units, with control cases that must be refuted |
| `make flat-timing` | Flat timing of the partition and the top in every mode at the slow and fast corners; fails on negative setup or hold slack and on skew across the hierarchy over 100 ps |
| `make flat-timing-negative` | Flat timing with a setup and then a hold uncertainty longer than any path, which must fail on that slack |
| `make kick-loop` | Hold buffers on the partition's kick loop |
| `make handoff` | The hand-off set of the partition and the top in `build/handoff`: GDS, abstract, netlist, and for each corner the timing views, the sign-off parasitics and generated constraints of each mode; runs `make handoff-check` |
| `make release` | `make layout`, then the sign-off command on the partition and the top at the release bars, where an item left open fails too |
| `make virus-activity-gate` | The virus workload on the final netlists of both levels, with the activity of every net in the window |
| `make handoff-check` | Times the hand-off set alone against sign-off's slack (1 ps) and rejects any file that names a path outside it; also shows that a changed clock arrival and an outside path fail |
| `make pictures` | The small layout pictures and IR maps of the documents |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ngspice
for the coupled drop solve. Build outputs go to `build/`. The sign-off constraints source
the sign-off command's `sdc.tcl` for the mean clock arrival that the port
budgets count from. The hand-off constraints are generated from them with
those arrivals as numbers, so they are self-contained: `build/handoff/LEVEL/`
holds, for each level, the GDS, the abstract and the routed netlist, and for
the slow, typical and fast corners the timing view, the sign-off parasitics
and the constraints of the func, shift and mbist modes. `make handoff-check`
times that folder alone and must reproduce sign-off's slack within 1 ps (see
the hand-off section of the layout document).

The project's own checks each were seen to fail on a bad input: the
four-state check without a reset, the floorplan check on an unswapped
database, on a top without its lockup latch and with its SLVT limit lowered to
10%, flat timing on a wrong extraction and on negative setup and hold slack
(in every `make flat-timing-negative`), the Murphi models on broken copies,
the floorplan check on the top's first-pass outline (47.7% starting
utilization), the scan shift run on netlists with a tied or swapped scan
input (in every `make scan-sim`), the coupled drop solve on a top fed from a
quarter of its bumps (in every `make ir-maps`), the drop share rows on
release 1.2's partition (30 of 46 limits met on runs P16 and T23, see the
record of the partition drop share), the credit assertion on a
partition result sent without a credit (in every `make credit-check`), the
mutant proofs on control mutants that must be refuted, one of them under
the relation that proves mutant 14 (in every `make mutant-proofs`), the drop analysis with the netlist run's activity on
the RTL run's register activity, on half of a partition's pins annotated
and on the sign-off power tables of the wrong levels (in every
`make ir-maps IR_ACTIVITY=gate`), the power comparison on swapped tables (in
every `make ir-maps`), and the hand-off check on a constraint file
that sources the sign-off helper and on one with a clock arrival moved by
5 ps (in every `make handoff-check`), the patched copy on a patch with one
context line changed (one of two hunks failed, and make stopped), the
testbench's threshold case on release 1.4's RTL (a hit first presented after
a write from 1 to 2 left with `pe_match` 1), and `scripts/macro_views.py`,
which stops when a reference arc or a table of the macro cannot be read.

## Hand-off views

`make handoff` writes the hand-off set into `build/handoff/LEVEL/` for
`apus_probe` and `apus_edm`, with a `MANIFEST.md5` over it, from runs P24
and T36:

- `LEVEL.gds`, the layout stream
- `LEVEL.lef`, the abstract
- `LEVEL.v`, the routed netlist
- `LEVEL_CORNER.lib` for the slow, typical and fast corners, the timing views,
  written with the memory macro's scaled slow and fast views (see below)
- `LEVEL_CORNER.spef`, the sign-off parasitics
- `LEVEL_MODE_CORNER.sdc` for the func, shift and mbist modes, the
  self-contained constraints

The integration notes ([doc/integration.rst](doc/integration.rst)) describe
the set, and `make handoff-check` times it alone.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the
  reference for verification
- [doc/plan.rst](doc/plan.rst): structure, pipeline, sizes, floorplan, clocking,
  budgets, model checking and RTL freeze
- [doc/layout.rst](doc/layout.rst): the layout flow, grid, scan and drop
  analysis
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and
  the tests that cover them
- [doc/integration.rst](doc/integration.rst): what a chip integrator needs,
  from hand-off views and pins to clocks, port budgets, power, scan and BIST
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.5, their contents, targets met,
  listed misses and known limitations
- [runs/](runs/runs.rst): run records
