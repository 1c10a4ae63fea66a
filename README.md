# smew-mstb

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub, built in ASAP7 for a 1.0 GHz link clock. One upstream link of four UHBR20
lanes (128b/132b, RS(198,194) forward error correction) enters a vertical
spine, which corrects, descrambles and splits the 64-slot MTP into tagged
streams. Four copies of one hardened port partition select, buffer and
rebuild those streams for four downstream links. The spine is the top level
`mstb`; the partition is `mstb_port`, placed as `u_port0` to `u_port3`.

![Routed top level of run 30](runs/mstb_final.png)

The routed top level of run 30 is above; the routed partition is in
`runs/mstb_port_route.png`. Both pictures were drawn by
`flow/scripts/image.py` from run 30's final databases.

Status: both levels were laid out again in run 30
(`runs/30_new_layout.rst`) with the builder fix of commit c4ac111 and the
fabric side's link reset synchronizer of commit a520918. At commit 97ad4c6
the partition has SIGNOFF PASS (28 checks; setup +8.5 ps, hold +2.7 ps),
and the top SIGNOFF PASS in a run of its own after the partition's (29
checks, levels included; setup +15.2 ps, hold +13.5 ps). `make verify`
passed every target, the top's static drop stand-in included (VDD 1.41%
against 2%), and the drop sum of both levels is at most 1.96% against 3%.
The tables below still give releases 1.0 and 1.1; run 30 is not a
release.

## Releases

| Release | Commit | What changed | Sign-off | Run |
|---|---|---|---|---|
| 1.0 | 062e951 | first release | SIGNOFF PASS on `mstb_port` (29 checks) and `mstb` (30 checks) inside `make -j2 signoff` from a clean checkout, and `signoff run --release` PASS on both; every `make verify` target passed | run 25 (`runs/25_clean_build.rst`) |
| 1.1 | 42cab7d | a STATUS read in the transfer right after an accepted SWITCH shows switch busy 1, and right after CLEAR shows link reset seen as the CLEAR left it (RTL commit d2b53de). The top is release 1.0's routed top, built from commit 062e951's files inside the same build, with the new cones copied in by a functional ECO (frozen: 91 cells added, 14 removed, 0 resized, 0 moved, 262 nets rerouted); the partition is release 1.0's, unchanged | SIGNOFF PASS on `mstb_port` (29 checks) and `mstb` (31 checks, frozen included) inside `make -j2 signoff` from a clean checkout, and `signoff run --release` PASS on both; every `make verify` target passed | run 27 (`runs/27_clean_build.rst`); the ECO was first built in run 26 (`runs/26_functional_eco.rst`) |

The release 1.1 build, release 1.0's top with the functional ECO, is
`flow/release.mk` with the scripts it names (`flow/scripts/eco_*`). No
makefile of this checkout includes it; it runs at commit 5c966bc.

## Targets and results

Figures come from the sign-off of each level's final database in run 30
(both at commit 97ad4c6, with `--record`, so `runs/signoff.csv` holds
them) and from `make verify` on run 30's final netlists, unless a row says
otherwise. Figures that rest on the
SRAMs' typical-only views are estimates. Releases 1.0 and 1.1 have their
figures in `runs/25_clean_build.rst` and `runs/27_clean_build.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| link clock, partition, routed | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +8.5 ps (func, SS), +199.3 ps (shift, SS, `sts_flags[3]` output); hold +2.7 ps (FF) in both modes; clock pin slew 44.9 ps at TT; port register skew 15.8 ps (SS) | run 30, partition sign-off at commit 97ad4c6 |
| link clock, top, routed | as above | setup +15.2 ps (func, SS), +175.6 ps (shift, SS); hold +13.5 ps (FF) in both modes; clock pin slew 48.8 ps at TT; port register skew 11.8 ps (link), 8.9 ps (fabric) | run 30, top sign-off at commit 97ad4c6 |
| flat timing, both levels | as above | func SS: +21.1 ps between registers, +3.3 ps at a port (`dn3_ready`); func FF: hold +2.7 ps between registers, +13.5 ps at a port; shift passes at SS and FF | run 30, `make verify` at commit c93e7e1 |
| throughput | at least 57 data beats per 100 cycles | 58.68 (RTL bench, workload run) | run 30, top sign-off at commit 97ad4c6 |
| payload latency | at most 4 cycles, equal in all partitions | 2 cycles in all four (final netlists) | run 30, `make verify` at commit c93e7e1 |
| RS correction latency | at most 24 cycles | 17 (frame ready), 19 (last result), final netlists | run 30, `make verify` at commit c93e7e1 |
| static IR drop, partition | 1% a rail | VDD 0.94%, VSS 0.42% fed only at the top's M7 crossings (sign-off `ir`, estimate: typical-only SRAM power); stand-in at SS with default activity 1.28% and 1.33% | run 30, partition sign-off at 97ad4c6; stand-in and sum by `make verify` at c93e7e1 |
| static IR drop, top | 2% a rail | VDD 1.18%, VSS 1.36% (sign-off, TT, workload power); stand-in at SS with default activity VDD 1.41% and VSS 1.57%; flat sum of both levels at most 1.96% against 3% (estimates) | run 30, top sign-off at 97ad4c6; stand-in and sum by `make verify` at c93e7e1 |
| partition utilization | 54% | 56.5% routed (sign-off) | run 30, partition sign-off at commit 97ad4c6 |
| outline | partition about 1:2 | partition 95.04 x 190.08 um, top 254.016 x 380.16 um, both routed | run 30, both at commit 97ad4c6 |
| SLVT share | at most 32% of cells per level | 0.3% (partition), 0.1% (top), final databases | run 30, both at commit 97ad4c6 |
| cells | about 24,000 a partition, 18,000 spine | 45,014 and 53,425 at synthesis; 54,381 and 56,366 placed in the final databases (the top's count holds its own cells only) | run 30, both at commit 97ad4c6 |
| power | | partition 93.6 mW, top 433.5 mW with the partitions (TT, workload activity, estimates) | run 30, both at commit 97ad4c6 |
| coverage | 90% of lines and branches | partition 99.5% and 98.9%; top 99.5% and 99.0% | run 30, both at commit 97ad4c6 |
| mutants, top | 26 of 30 and 14 of 20 caught | 27 and 16 (Verification, Mutants that survive) | run 30, top sign-off at commit 97ad4c6 |
| mutants, partition | as above | 29 of 30 and 17 of 20, one of them proved equivalent (Verification, Mutants that survive) | run 30, partition sign-off at commit 97ad4c6 |
| DRC, LVS | no error class beyond a stock block's | both levels: DRC pass, LVS pass (metal traced to pins, no device extraction in the kit) | run 30, both at commit 97ad4c6 |
| gate simulation | the bench on the final netlists | every item passed, 20 on the partition and 24 on the top | run 30, both at commit 97ad4c6 |
| scan shift | every chain of the final netlists | partition 4 chains, top 21 chains (2,004 cycles), pass | run 30, `make verify` at commit c93e7e1 |
| bus plan | routed layers and flops as planned | pass: 20 bus instances match the plan's layers and flop counts, no feedthrough | run 30, `make verify` at commit c93e7e1 |
| port budgets | each partition port, every copy | the partition of run 28 met the budgets derived from run 28's top in all four copies, at least +12.9 ps (hold, FF) and +26.3 ps (setup, SS) (`make port-budgets`); not run on run 30 | run 28, commit 2f784ec |

## RTL freeze

The RTL froze at commit 44cebc0: `rtl/`, the SRAM models in `sim/` and the
package constants (four streams a partition). From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI. Later changes to assertions only, which synthesis ignores, follow the
same rule. The routed outline of the partition is 95.04 x 190.08 um (core
92.88 x 187.92 um, 54.6% utilization in runs 22 and 24). The routed
outline of the top is 254.016 x 380.16 um (core 251.856 x 378.0 um, standard
cells at 34.8% of the area outside the macros and partitions on run 24's
final database).

After release 1.0 one change request reached the RTL. Firmware polls
STATUS bit 2 right after a SWITCH write, and a read in the very next
transfer showed switch busy 0, so a driver took the switch as done and got
ERROR on its next shadow write. CLEAR followed by a STATUS read had the
same hazard for link reset seen. Commit d2b53de changes only
`rtl/spine/ahb_slave.sv`: STATUS bits 1 and 2 now fold in the CLEAR or
SWITCH whose data phase ends in the read's address phase (Interface,
Concurrent requests). Release 1.1 takes this change into release 1.0's
routed top by a functional ECO (Back end, Functional ECO of the top).

The RTL differs from release 1.1 in five places, each stated where it
applies: the builder's SDP header rule and start level (specification,
Output MTP; Design review T1 and T2), cut SDPs leaving as data
(specification, Stream buffers), the slot-by-slot output table transition
(specification, Table switch and Buffer depth), STATUS pending bits shown
only beside switch busy (Interface, Registers), and the plain two-flop
synchronizers that take `link_rst_n` in both clock domains, with its
minimum low time of 16 ns (Interface, Resets).

## Building

You need the installed tools: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs |
| `make place-port`, `make place-top` | synthesis, floorplan, power grid and placement of each level |
| `make backend-port`, `make views-port` | the partition's scan, clock tree, routing, ECO, final database, GDS and hand-off views |
| `make backend-top` | the top's back end to its final database and GDS |
| `make -j2 signoff` | from a clean checkout: both levels to GDS, `signoff run` on each level as soon as its layout is done, the hand-off views, then `make verify` |
| `make verify` | the project's own checks on the final netlists: reset four-state check, latencies, scan shift, scan data paths, flat timing, bus plan, and the top's static drop on its final database (`make drop-top-final`, which stands in for sign-off's IR check at the top) |
| `make xcheck-rtl`, `make latency-rtl` | the four-state reset check and the latency probe on the RTL |
| `make model` | Murphi model checks of the table switch (outside CI) |

`make ci` runs the reference model's tests and vector check, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through placement, `signoff run --early` on the placed partition and on
the top's netlist, and the floorplan and scan check of the placed partition.
The steps run in four lanes side by side (`scripts/ci_steps.txt`), each
step's log goes to `build/ci/`, and the last line counts the steps that
passed, failed and never ran.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocks, budgets and bus plan |
| `doc/interface.rst` | ports, lane format, registers, concurrent requests and resets |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model.rst`, `doc/model_check.rst` | the Python reference model and the Murphi models |
| `doc/verification.rst`, `doc/verification_scripts.rst` | the testbench and the project's own checks |
| `doc/flow.rst`, `doc/backend.rst` | the physical design flow |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | run records |

## Open problems

- DRT-1231 (a pin without access point, on a flop no repair touched) has
  stopped ECO routes before. Each attempt restarts in a fresh session with
  the stopping pin's net rerouted, and the last one reroutes every signal
  net. The top needed three attempts in runs 21 and 30, and the partition
  two in runs 22, 25 and 28; the top routed in its first in runs 24, 25
  and 28. The cause inside the router is not known.
- The partition of run 30 is built against the budgets derived from run
  21's top. `make port-budgets` last ran on run 28's final databases and
  passed: that partition met the budgets
  derived from run 28's top in all four copies, by at least +12.9 ps
  (hold, FF) and +26.3 ps (setup, SS). It was not run on run 30's
  databases. Those budgets were not handed over, since
  `constraints/mstb_port_budgets.tcl` must stay the one that built the
  partition, so the table in Integration, Port budgets still gives run
  25's derived budgets.
- The resets run takes a fabric reset at edges 1 to 4 after a SWITCH,
  where the outcome is free, and accepts either outcome. The design loses
  the SWITCH only at edge 1 with the reset driven before the next link
  clock edge, so the lost outcome at edges 2 to 4 is never seen. Two of
  these checks have not been seen to fail on a mutated design: a first
  STATUS with busy clear followed by an epoch change, and a port that takes
  its new tag after a lost SWITCH. The partitions swap only on the spine's
  epoch change, and no single fault was found that reaches either check
  before the others fail. These cases move tags by SELECT alone, never by
  OUT_TABLE, so no run checks that busy stays set until a partition's
  output table has swapped after such a reset.
- A posted write waits on a full command FIFO only while the crossing is
  in reset after a fabric reset: at the 1.0 GHz link clock the link side
  frees each entry before the fabric side can count the FIFO full
  (Interface, Register crossing). A probe of the switch run at 16 phases
  of the fabric clock saw no posted write wait (Verification, STATUS
  after SWITCH and CLEAR). The bench reaches that wait only through the
  fabric reset, so no run shows a write held by the FIFO's own flags.
- Two checks that the ahb run gained in run 30 have not been seen to fail
  on a bad input: that the write caught by the link reset after a fabric
  reset ends no earlier than fabric edge 3, and that the bench holds
  `link_rst_n` low for 16 ns before it releases it. The checks of STATUS
  bit 0 by fabric edge and of HRESP at edge 3 fail on the RTL of commit
  cd98a58 and on a moved reset in a scratch copy.
- A stream with no output slots reads started (STREAM_STATUS bit 24) as 1,
  because its start level is 0. Interface does not say what started means
  for such a stream, and the bench masks the bit in its all-zero checks.
- The output lanes carry each beat's slot and kind but not which table a
  slot follows during a switch transition, so a downstream receiver that
  demultiplexes by slot cannot tell how long a slot stays with a draining
  stream. The bench identifies beats by their content.
- The firmware rule allows a fill of two beats above a stream's slot
  count (specification, Table switch), but the bench's grow and switch
  runs wait for a fill at most the slot count, and the pipeline model,
  which has no SDPs, takes the rule without the two beats. No run removes,
  remaps or moves a stream that stands in those two beats, and the grow
  run's comment in `tb/mstb_tb.sv` still calls the stricter wait the
  firmware rule.
- The pipeline model explores one draining stream at a time, and a kept
  stream that grows into the slots of a removed stream, not of a remapped
  or moved one (Model checks).
- Neither level has spare cells. A functional fix after tape-out would
  therefore need new base layers, not a metal-only change.
- Each partition drives `sts_flags[1]` to `sts_flags[3]` (overflow seen,
  underflow seen, reload busy), which nothing at the top reads. Interface
  names them spare outputs, since PORT_STATUS gives the same flags over the
  configuration bus. They stay in the partition, since taking them out
  changes the partition's ports and budgets.
- In run 30's sign-off, seven mutants survive at the top (27 of 30 and 16
  of 20 caught) and four in the partition (29 of 30 and 17 of 20, one
  proved equivalent). Four of them show bench weaknesses that no run
  covers yet: a port's pending bit clearing while another level is still
  pending, the header rule on a stream other than stream 0, an SDP
  withdrawn at its own payload beat, and a held slot of stream 2
  (Verification, Mutants that survive).
- CI misses its 20-minute aim. At commit 3e67ba5, by hand from a clean
  clone with an empty HOME, `.ci/run` passed all 12 steps in 68 minutes.
  Its longest step, the partition's quick sign-off, took 67 minutes, most
  of them in the C++ compiler for the bench and mutant builds. CI of
  commit cd98a58 passed in 84 minutes.
- A top ECO or detailed route needs about 26 to 28 GB and the partition's
  detailed route about 19 GB, so the two cannot run side by side on a
  48 GB machine.
