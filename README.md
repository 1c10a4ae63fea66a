# smew-mstb

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub, built in ASAP7 for a 1.0 GHz link clock. One upstream link of four UHBR20
lanes (128b/132b, RS(198,194) forward error correction) enters a vertical
spine, which corrects, descrambles and splits the 64-slot MTP into tagged
streams. Four copies of one hardened port partition select, buffer and
rebuild those streams for four downstream links. The spine is the top level
`mstb`; the partition is `mstb_port`, placed as `u_port0` to `u_port3`.

![Routed top level of run 21](runs/mstb_final.png)

The routed top level of run 21 is above; the routed partition of run 22 is
in `runs/mstb_port_route.png`.

Status: the design is not signed off. The partition is signed off: the
full build of run 22 (commit 9333316, `make -j2 signoff` from a clean
checkout) gave SIGNOFF PASS on `mstb_port`. That build's top was stopped
in detailed routing, where one end-of-line marker at a codeword store's pin
held for 57 iterations. The route stage now ends earlier and its repair
reroutes the macro pins' nets near a marker (commit 68eb014), but a route
with that fix (run 23) held the same marker, so its cause at the store's
pin is still open. The last top
signed off in full is that of run 21 (commit 80a61b5, the previous clean
build), which misses func setup at SS by 4.7 ps on 2 endpoints in a lane
receiver's RS decoder (`signoff/pending`); its slew, clock, power and IR
checks pass. The runs are in `runs/`.

## Targets and results

Figures come from the full sign-off of each level's final database
(partition: run 22, commit 9333316; top: run 21, commit 80a61b5,
`runs/signoff.csv`) and from `make verify` on run 21's final netlists,
unless a row says otherwise. Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| link clock, partition, routed | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +23.9 ps (func, SS), +4.33 ns (shift, SS); hold +3.9 ps (FF) in both modes; clock pin slew 41.1 ps at TT; port register skew 9.3 ps | run 22 |
| link clock, top, routed | as above | func: setup -4.7 ps at SS on 2 endpoints (pending); hold +10.6 ps (FF); clock pin slew 49.6 ps at TT | run 21 |
| flat timing, both levels | as above | func SS: -4.7 ps between registers (the top's miss), +12.7 ps at a port; func FF: hold +3.2 ps between registers, +6.6 ps at a port; shift passes | run 21 |
| throughput | at least 57 data beats per 100 cycles | 58.64 (RTL bench, workload run) | run 22 |
| payload latency | at most 4 cycles, equal in all partitions | 2 cycles in all four (RTL and final netlists) | run 21 |
| RS correction latency | at most 24 cycles | 17 (frame ready), 19 (last result), RTL and final netlists | run 21 |
| static IR drop, partition | 1% a rail | 0.54% fed only at the top's M7 crossings (sign-off `ir`, estimate: typical-only SRAM power); stand-in at SS 1.23% | runs 22, 21 |
| static IR drop, top | 2% a rail | 1.36% (sign-off, TT, workload power); flat sum of both levels at most 1.85% against 3% (estimates) | run 21 |
| partition utilization | 54% | 54.6% routed | run 22 |
| outline | partition about 1:2 | partition 95.04 x 190.08 um, top 254.016 x 380.16 um, both routed | runs 21, 22 |
| SLVT share | at most 32% of cells per level | 0.2% (partition), 0.6% (top), final databases | runs 21, 22 |
| cells | about 24,000 a partition, 18,000 spine | 43,841 and 53,354 at synthesis; 50,319 and 55,958 routed (the top's count holds its own cells only) | runs 22, 21 |
| power | | partition 93.4 mW, top 433.1 mW (TT, workload activity, estimates) | runs 22, 21 |
| coverage | 90% of lines and branches | partition 100% and 99.6%; top 99.7% and 99.5% | runs 22, 21 |
| mutants, top | 26 of 30 and 14 of 20 caught | 28 and 19 (two of the three survivors cannot be reached and the third is equivalent, Verification, Mutants that survive) | commit 15f846a |
| mutants, partition | as above | 29 of 30 and 20 of 20 (the survivor reaches no pin of the top, Verification, Mutants that survive) | commit 8203e4d |
| DRC, LVS | no error class beyond a stock block's | both levels: DRC pass, LVS pass (metal traced to pins, no device extraction in the kit) | runs 21, 22 |
| gate simulation | the bench on the final netlists | 20 of 20 on each level | runs 21, 22 |
| scan shift | every chain of the final netlists | partition 4 chains, top 21 chains (1,994 cycles), pass | run 21 |
| bus plan | routed layers and flops as planned | pass: 20 bus instances match the plan's layers and flop counts, no feedthrough | run 21 |

## RTL freeze

The RTL froze at commit 44cebc0: `rtl/`, the SRAM models in `sim/` and the
package constants (four streams a partition). From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI. Later changes to assertions only, which synthesis ignores, follow the
same rule. The routed outline of the partition is 95.04 x 190.08 um (core
92.88 x 187.92 um, 54.6% utilization in run 22). The routed
outline of the top is 254.016 x 380.16 um (core 251.856 x 378.0 um, standard
cells at 35.4% of the area outside the macros and partitions on run 21's
final database).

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
| `make backend-top` | the same for the top, against the partition's views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each as soon as it is laid out, the hand-off views, then `make verify` |
| `make verify` | the project's own checks on the final netlists: reset four-state check, latencies, scan shift, scan data paths, flat timing, bus plan, and the top's static drop on its final database (`make drop-top-final`, which stands in for sign-off's IR check at the top) |
| `make xcheck-rtl`, `make latency-rtl` | the four-state reset check and the latency probe on the RTL |
| `make model` | Murphi model checks of the table switch (outside CI) |

`make ci` runs the reference model's tests and vector check, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the partition's
flow through placement, `signoff run --early` on the placed partition and on
the top's netlist, and the floorplan and scan check of the placed partition.
It ends with a line that counts the steps that passed and failed.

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

- The top of run 21 misses func setup at SS by 4.7 ps on 2 endpoints
  (lane 1 of `u_rx_pair1`, `word_index[2]` to the RS decoder's
  `nonzero[0]`, launched 91 ps late on its clock). The ECO's setup repair
  had spent itself on `link_rst_n` through the test bypass, which the
  flow's constraints bounded to one link cycle and no sign-off mode does.
  The flow now gives that path the shift mode's 5 ns (commit 5fc1f45);
  run 22's top, which has it, read +30.6 ps after its clock tree but was
  stopped in detailed routing.
- The top's detailed route holds one end-of-line keep-out on M4 at output
  pin `read_word[57]` of lane 1's codeword store in `u_rx_pair0` (runs 22
  and 23), and rerouting the nearby nets does not clear it. The pin's
  neighbourhood has not yet been read.
- DRT-1231 (a pin without access point, on a flop no repair touched) still
  stops ECO routes. Each attempt now restarts in a fresh session with the
  stopping pin's net rerouted, and the last one reroutes every signal net.
  Run 21's top needed three attempts and run 22's partition two; the cause
  inside the router is not known.
- Port budgets were derived again from run 21's top. Run 21's partition
  missed the `dn_ready` hold budget in shift by 0.4 ps, so the script
  wrote neither the constraints nor the table; the staged constraints were
  committed, and run 22's partition, built against them, passes its
  sign-off. The table in the integration notes still shows run 18's
  budgets until `make port-budgets` passes on a full build.
- A STATUS read in the transfer right after a SWITCH write still shows
  switch busy 0 (Interface, Concurrent requests): software must poll from
  the second transfer on, and no bench run checks that first read. The
  free outcome of a fabric reset at edges 1 to 4 after a SWITCH is not
  tested.
- Three mutants survive at the top: the solver's silent flag and the
  saturation of LINK_DOWN_COUNT cannot be reached by a bench within its
  time budget, and the lane decoder's frame entry is equivalent. In the
  partition, mutant 14 (the SDP store's enable held at 1) changes only
  `sts_rdata` while `sts_valid` is low, which the spine masks
  (Verification, Mutants that survive).
- CI took 52 minutes against its 20-minute aim.
- A top ECO needs about 28 GB and the partition's detailed route about
  19 GB, so the two cannot run side by side on a 48 GB machine.
