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
layouts built at commit 32d5c9c (runs P14 and T20), signed off at commit
3d3d606 with the bump sources of commit a4dce10, and recorded in
[runs/](runs/runs.rst) and `runs/signoff.csv`.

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
| Static drop per rail | 3% at 1.25 times virus power (0.5% partition, 1.9% top at 1x) | sign-off at 1x: partition 0.175%, top 1.65%; `make ir-maps`: both levels together 2.08% at 1x and 2.61% at 1.25 times (VSS, run T20) | met |
| Drop at clock cells | 2% at 1.25 times virus power | `make ir-maps`: 1.21% at 1x and 1.52% at 1.25 times (VSS, a clock buffer of `u_probe2`, top and partition drop added, run T20) | met |
| Clock skew | 100 ps across the hierarchy | 62.7 ps slow, 43.0 ps fast (flat timing, run T20) | met |
| Scan | 4 chains a partition, 16 at the top | every chain shifts a pattern through the final netlists (`make scan-sim`, run T20) | met |
| Memory BIST | all 18 macros, from the register port | passes, and names a stuck bit in every macro, in the testbench on the RTL and in sign-off's gate simulation of the final netlists (bist and bist_fault runs) | met |
| Function | testbench, coverage, mutants | 12 runs pass; 99.4% lines and 99.1% branches at the top, 98.8% and 98.1% in the partition; mutants 28 of 30 at the top (18 of 20 control) and 28 of 30 in the partition (all control mutants caught); the survivors are listed below | met |

Sign-off at each level (`signoff run signoff/NAME.toml`):

| Level | Verdict | Open |
|---|---|---|
| `apus_probe` | SIGNOFF PASS (27 checks) | none |
| `apus_edm` | SIGNOFF PASS (29 checks) | none |

Also open, and not judged by the sign-off command: the top's 49.5%
utilization against 52%, because the spine must hold the two stacked
flow-table macros and the north band and the channel hold few cells. The
project's own drop analysis reads 0.72% to 0.76% inside the partition at
virus power, against the 0.5% share that sign-off judges at 0.175%: the two
analyses differ in the partition's power (65 mW against 50.7 mW, since the
project's run propagates register activity through the logic) and in how the
partition is fed, and the stack-up above uses the larger figure.

Mutants that survive the testbench, each a weakness of the tests. The
likely causes below come from reading the code, not from a run:

| Level | Mutant | Likely cause |
|---|---|---|
| top | `cooc.sv`, age sum, bit 1 inverted | the flipped bit only matters where the age saturates, which no case checks |
| top | `ex_ingress.sv`, `!skid_valid_q` in `idle` stuck at 0 | the skid buffer is only valid while the lane register is, so the term looks redundant and the mutant equivalent (not proven) |
| top | `displace.sv`, starvation condition inverted (control) | no test holds the displacement engine off its banks long enough |
| top | `mem_clear.sv`, wait constant (control) | no test looks at the flow table in the cycles right after the clear |
| partition | `sram_256x128.sv`, test write enable stuck at 1 | the memory test's reads then write the data they expect, and the fault test's stuck bit does not show through |
| partition | `hash.sv`, fingerprint bit 10 stuck at 0 | inserts and lookups hash alike, so only a fingerprint collision would show it |

The RTL is frozen, with the outlines above (see the RTL freeze section of the
plan). A later RTL change needs a reason from a report, a review finding or a
failing test.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of the sign-off command on the RTL (testbench, coverage, mutants), the partition through placement and scan stitch, its equivalence with the RTL, early constraint checks of both levels and the floorplan check |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make unit` | The unit testbenches |
| `make xcheck` | Four-state simulation from unknown macro contents; also shows that it fails without a reset |
| `make model` | The Murphi models of the table ordering rules (needs the `rumur` package) |
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels from floorplan to GDS, views, pictures, flat timing and the floorplan check, in about 4 minutes |
| `make signoff` | `make layout`, then the sign-off command on the partition and the top, and the project's own checks below, in about 40 minutes |
| `make scan-sim` | Scan shift through every chain of the final netlists of both levels; also shows that a broken chain fails |
| `make ir-maps` | Static drop of both routed levels at virus activity, IR maps and the clock-cell stack-up; also shows that a top fed from a quarter of its bumps fails |
| `make flat-timing` | Flat timing of both routed levels in every mode at the slow and fast corners, with skew across the hierarchy |
| `make kick-loop` | Hold buffers on the partition's kick loop |
| `make handoff` | The hand-off views of both levels in `build/handoff`: GDS, abstract, timing views for each corner, netlist, parasitics and constraints |
| `make pictures` | The small layout pictures and IR maps of the documents |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and ngspice
for the drop stack-up. Build outputs go to `build/`. The constraints source
the sign-off command's `sdc.tcl` for the mean clock arrival that the port
budgets count from, so the hand-off constraints need it too.

The project's own checks each were seen to fail on a bad input: the
four-state check without a reset, the floorplan check on an unswapped
database, on a top without its lockup latch and with its SLVT limit lowered to
10%, flat timing on a wrong extraction, the Murphi models on broken copies,
the scan shift run on netlists with a tied or swapped scan input (in every
`make scan-sim`), and the drop stack-up on a top fed from a quarter of its
bumps (in every `make ir-maps`).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, the
  reference for verification
- [doc/plan.rst](doc/plan.rst): structure, pipeline, sizes, floorplan, clocking,
  budgets, model checking and RTL freeze
- [doc/layout.rst](doc/layout.rst): the layout flow, grid, scan and drop
  analysis
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and
  the tests that cover them
- [runs/](runs/runs.rst): run records
