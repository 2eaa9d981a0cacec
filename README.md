# Apus-EDM

Apus-EDM is the exact-data-match fingerprint verifier of a data-loss-prevention
appliance chip. It takes up to four candidate identifiers a cycle from a field
extractor, normalizes and checks each field, hashes it with a 128-bit key, looks
the fingerprint up in a replicated two-choice cuckoo table, and tells the policy
engine which candidates hit and when enough fields of one record have been seen
in one flow. It is built in ASAP7 at 1.17 GHz as four copies of a hardened probe
partition (`apus_probe`) under a top level (`apus_edm`), with 18 SRAM macros.

![Routed top level](doc/images/apus_edm.png)

Both levels are signed off: `signoff run` gives SIGNOFF PASS for the
partition (27 checks) and for the top (29 checks), and the project's own
checks meet every target but the top's utilization. The figures come from the
layouts built at commit 32d5c9c (runs P14 and T20) with the bump sources of
commit a4dce10. Both levels were signed off again at commit 5032d32 with the
final testbench, and the figures are recorded in [runs/](runs/runs.rst) and
`runs/signoff.csv`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 1.17 GHz (854.7 ps) at SS, 0.63 V, 100 C, hold also at FF | sign-off slack in every mode: partition setup +14.7 ps, hold +13.2 ps (run P14); top setup +62.6 ps, hold +8.3 ps (run T20) | met |
| Throughput | 4 lookups a cycle | 4.000 (testbench workload run) | met |
| Latency | at most 26 cycles | 22 cycles (testbench workload run) | met |
| Size | about 118,000 placed cells | 104,251 synthesized, 131,936 placed (run T7) | estimate; planned sizes corrected in the plan |
| Top outline | 1.4:1 at 52% | 254.448 x 357.480 um (90,960 um2), 1.405:1, 49.5% (run T20) | open: the north band, the spine and the channel hold few cells |
| Partition outline | 53% | 107.136 x 162.540 um, 54.5% (run P14) | met |
| Channels | at most 12 um | 11.988 um | met |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | as specified, checked by sign-off routing | met |
| SLVT | at most 25% of instances | 15.1% in the partition and 4.5% in the top's own cells, checked by the floorplan check after scan stitch (runs P14, T20) | met |
| Static drop per rail | 3% at 1.25 times virus power (0.5% partition, 1.9% top at 1x) | sign-off at 1x: partition 0.175%, top 1.65%; `make ir-maps`, top and partitions solved together: 1.91% at 1x and 2.39% at 1.25 times (VSS, run T20); the project's partition figure of 0.76% alone is above the 0.5% share | met at 3%; partition share over by the project's power |
| Drop at clock cells | 2% at 1.25 times virus power | `make ir-maps`, top and partitions solved together: 1.74% at 1x and 2.18% at 1.25 times (VSS, a clock buffer of `u_probe2`, run T20); the nearest-pin stack-up read 1.21% and 1.52% | missed in six of eight copy and rail pairs |
| Clock skew | 100 ps across the hierarchy | 62.7 ps slow, 43.0 ps fast (flat timing, run T20) | met |
| Scan | 4 chains a partition, 16 at the top | every chain shifts a pattern through the final netlists (`make scan-sim`, run T20) | met |
| Memory BIST | all 18 macros, from the register port | passes, and names a stuck bit in every macro, in the testbench on the RTL and in sign-off's gate simulation of the final netlists (bist and bist_fault runs) | met |
| Virus activity | displacing inserts, and both flow-table macros busy in every cycle of the virus window | 7,000-cycle window: 41 inserts displaced 122 entries; each partition 0.926 lookups a cycle; flow-table macros 0.927 and 0.927 accesses a cycle, idle in 508 cycles (`make bench`, workload run) | open: inserts leave gaps in the result stream (see the drop analysis in the layout document) |
| Insert time | each step of a displacing insert within 7 cycles under full lookup traffic, an insert within 119 | longest step 7 cycles in the table runs; every run checks every step (`make bench`) | met |
| Table clear | ex_ready back within 280 cycles of the last earlier result | 270 cycles idle, 272 with traffic (`make bench`) | met |
| Function | testbench, coverage, mutants | 12 runs pass; 99.4% lines and 99.1% branches at the top, 98.8% and 98.1% in the partition; mutants 28 of 30 at the top (19 of 20 control) and 28 of 30 in the partition (20 of 20 control), the partition's at the verification record's [run](runs/verification.rst); the survivors are listed below | met |

Sign-off at each level (`signoff run signoff/NAME.toml`):

| Level | Verdict | Open |
|---|---|---|
| `apus_probe` | SIGNOFF PASS (27 checks) | none |
| `apus_edm` | SIGNOFF PASS (29 checks) | none |

Also open, and not judged by the sign-off command: the top's 49.5%
utilization against 52%, because the spine must hold the two stacked
flow-table macros and the north band and the channel hold few cells. The
project's own drop analysis reads 0.72% to 0.76% inside the partition at
virus power, above the 0.5% share that sign-off judges at 0.175%. Both hold
the partition's supply pins at the ideal rail, and the gap is the power: the
project's run propagates register activity through the logic (65 mW against
50.7 mW, and 3.1 times the standard-cell power). With sign-off's instance
powers the project's analysis reads 0.194%. The drop rows above keep the
project's power, and solve the top and its four partitions as one network.
In that solve the clock cells of the partitions miss 2% at 1.25 times virus
power (see the run record of the coupled solve).

Mutants that survive the testbench, with the reason each gets no test. The
testbench gained two cases for the others: a table clear must end far sooner
than a March test (it caught a mutant of the memory-clear wait counter), and
for each of the 40 fingerprint bits the config run builds two fields whose
fingerprints differ only in that bit and share a bucket, and checks that they
never match each other (it caught a stuck fingerprint bit).

| Level | Mutant | Why there is no test |
|---|---|---|
| top | `cooc.sv`, age sum, bit 1 inverted | equivalent: the inverted bit feeds only the compare with 15, which for a 5-bit sum depends on bit 4 alone; the stored age comes from another adder |
| top | `ex_ingress.sv`, `!skid_valid_q` in `idle` stuck at 0 | equivalent in functional mode: the skid buffer is only ever valid while the lane register is |
| top | `displace.sv`, starvation condition inverted (control) | the specification now bounds each insert step to 7 cycles and every run checks it at the bank pins; the simulator kills the mutant in the workload and table runs, but in sign-off's Verilator runs the lookups seldom deny an engine step (longest step 1 to 3 cycles), so it still survives there |
| partition | `displace.sv`, constant of `kicks != MAX_KICKS` in the spare read of the next bucket | changes only a read that no output uses; run T20 set it aside by rule, and it has counted as a survivor since the memory model carries the access monitor (not followed up) |
| partition | `sram_256x128.sv`, test write enable stuck at 1 | equivalent: the March reads then also write, but the macro returns the old word and each such word is written again or already holds the value, so contents and fault detection are unchanged |

These arguments come from reading the mutated design and from runs with each
mutant on. None of them is proven by a tool.

The RTL is frozen, with the outlines above (see the RTL freeze section of the
plan). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of the sign-off command on the RTL (testbench, coverage, mutants), the partition through placement and scan stitch, its equivalence with the RTL, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make unit` | The unit testbenches |
| `make credit-check` | The reorder window's full-queue assertion: quiet in a handshake run, and a run that sends a result without a credit must fail on it |
| `make virus-requirements` | The workload's virus window against its requirements (displacing inserts, both flow-table macros busy every cycle); fails today on the flow table |
| `make xcheck` | Four-state simulation from unknown macro contents; also shows that it fails without a reset |
| `make model` | The Murphi models of the table ordering rules (needs the `rumur` package) |
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels from floorplan to GDS, views, pictures, flat timing and the floorplan check, in about 4 minutes |
| `make signoff` | `make layout`, then the sign-off command on the partition and the top, and the project's own checks below, in about 40 minutes |
| `make scan-sim` | Scan shift through every chain of the final netlists of both levels; also shows that a broken chain fails |
| `make ir-maps` | Static drop of both routed levels at virus activity, IR maps and the clock-cell stack-up; also shows that a top fed from a quarter of its bumps fails |
| `make flat-timing` | Flat timing of both routed levels in every mode at the slow and fast corners, with skew across the hierarchy |
| `make kick-loop` | Hold buffers on the partition's kick loop |
| `make handoff` | The hand-off set of both levels in `build/handoff`: GDS, abstract, netlist, and for each corner the timing views, the sign-off parasitics and generated constraints of each mode; runs `make handoff-check` |
| `make handoff-check` | Times the hand-off set alone against sign-off's slack (1 ps) and rejects any file that names a path outside it; also shows that a changed clock arrival and an outside path fail |
| `make pictures` | The small layout pictures and IR maps of the documents |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ngspice
for the drop stack-up. Build outputs go to `build/`. The sign-off constraints source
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
10%, flat timing on a wrong extraction, the Murphi models on broken copies,
the scan shift run on netlists with a tied or swapped scan input (in every
`make scan-sim`), the drop stack-up on a top fed from a quarter of its
bumps (in every `make ir-maps`), and the hand-off check on a constraint file
that sources the sign-off helper and on one with a clock arrival moved by
5 ps (in every `make handoff-check`).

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
- [runs/](runs/runs.rst): run records
