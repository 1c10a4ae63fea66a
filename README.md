# smew-mstb

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub, built in ASAP7 for a 1.0 GHz link clock. One upstream link of four UHBR20
lanes (128b/132b, RS(198,194) forward error correction) enters a vertical
spine, which corrects, descrambles and splits the 64-slot MTP into tagged
streams. Four copies of one hardened port partition select, buffer and
rebuild those streams for four downstream links. The spine is the top level
`mstb`; the partition is `mstb_port`, placed as `u_port0` to `u_port3`.

![Routed top level](runs/mstb_route.png)

The routed partition is in `runs/mstb_port_route.png`.

Status: both levels are being rebuilt from the synthesis that keeps each
flop matched to its RTL register (commit 6adee5f). In the rebuild, the top
is routed with no router violation against early views of the partition
(runs 17). The partition is routed with no router violation after a fix
for guides over its SRAMs; its ECO was stopped, and its final database
without the ECO was signed off (FAIL on one clock pin's slew, now pending;
runs 16). The top's ECO, final database and sign-off of the rebuild have
not run. Figures marked "rebuild" come from runs 16 and 17; the others
from the earlier netlists (runs 8, 13, 14), whose partition was signed off
(OPEN) and whose top's routed database was signed off before its ECO. The design
is not signed off: the items in `signoff/pending` are open.

## Targets and results

Figures of the partition come from its second full sign-off (runs 8,
`runs/signoff.csv`) and a later bench, coverage and mutant run (runs 8);
the top's from its route and the sign-off of its routed database (runs 13
and 14). Figures that rest on the
SRAMs' typical-only views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| link clock, partition, routed | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, extracted | rebuild: setup +11.8 ps, hold +2.0 ps, both modes, final database without ECO; one clock pin at 77.5 ps slew at TT (limit 60, pending). Earlier netlist: setup +16.7 ps (SS), hold +12.1 ps (FF) | runs 16 (commit ab3e051), runs 8 |
| link clock, top, routed | as above | sign-off on the routed database before its ECO: setup -13.8 ps at SS in func on the four lane ready inputs (the ECO that moves them to about +40 ps was stopped), +35.8 ps in shift; hold +8.5 ps (FF); 14 slew violations (open) | runs 14 |
| flat timing, both levels | as above | same database: func SS setup +10.5 ps, hold -6.4 ps on a scan input (budget reference, open); func FF hold +5.7 ps; payload (review B5) setup +432.9 ps (SS), hold +73.1 to +84.1 ps (FF) in all four partitions | runs 14 |
| throughput | at least 57 data beats per 100 cycles | 58.64 (RTL bench, workload run) | `signoff --only bench` |
| payload latency | at most 4 cycles, equal in all partitions | 2 cycles in all four (RTL; top placed netlist with the routed partition) | `make latency-rtl`, `make latency-netlist` |
| RS correction latency | at most 24 cycles | 17 (frame ready), 19 (last result), RTL and netlist | `make latency-rtl`, `make latency-netlist` |
| static IR drop, partition | 1% a rail | 0.47% (estimate: typical-only SRAM power); 0.67% on the earlier netlist | runs 16, 8 |
| static IR drop, top | 2% a rail | 1.31% VDD, 1.49% VSS at placement (estimate); sign-off's IR of the routed top not computed (a locked SRAM power entry names a macro that lies only inside the partitions, pending) | runs 14 |
| partition utilization | 54% | 53.6% routed (rebuild), 54.2% (earlier netlist) | runs 16, 8 |
| outline | partition about 1:2 | partition 95.04 x 190.08 um, top 254.016 x 380.16 um, both routed | runs 8, 13 |
| SLVT share | at most 32% of cells per level | 0.1% (both levels, routed) | runs 8, 13 |
| cells | about 24,000 a partition, 18,000 spine | 43,714 and 53,801 at synthesis (runs 1); rebuild: 43,768 and 53,092 at synthesis, 49,601 and 55,838 routed (the top's count holds its own cells only) | runs 1, 16, 17 |
| coverage | 90% of lines and branches | partition 100% and 99.6% (rebuild sign-off); top 99.7% and 99.5% (RTL) | runs 16, CI |
| mutants, top | 26 of 30 and 14 of 20 caught | 27 and 14 | runs 6 |
| mutants, partition | as above | 29 of 30 and 20 of 20 (the survivor changes no output) | commit 2aa0ed4 |
| DRC, LVS | no error class beyond a stock block's | partition (rebuild): 0 violations on 40 of 200 windows, LVS pass; top: DRC and LVS runs of the routed top: LVS pass (metal traced to pins); DRC still running when this landed | runs 8, 14 |
| scan shift | every chain of the final netlists | partition: 4 chains pass on the rebuild's final netlist (runs 16); top: 21 chains pass on the routed top before its ECO (trial netlist of run 13) | runs 8, 14 |
| bus plan | routed layers and flops as planned | pass: 20 bus instances match the plan's layers and flop counts, no feedthrough | runs 14 |

## RTL freeze

The RTL froze at commit 44cebc0: `rtl/`, the SRAM models in `sim/` and the
package constants (four streams a partition). From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI. Later changes to assertions only, which synthesis ignores, follow the
same rule. The routed outline of the partition is 95.04 x 190.08 um (core
92.88 x 187.92 um, 54.2% utilization). The routed outline of the top is
254.016 x 380.16 um (core 251.856 x 378.0 um, standard cells at 34.5% of the
area outside the macros and partitions).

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make verify` |
| `make verify` | the project's own checks on the final netlists: reset four-state check, latencies, scan shift, scan data paths, flat timing, bus plan |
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

- The signed-off databases predate the synthesis change of commit 6adee5f,
  which keeps each flop matched to its RTL register, so the `rtl` items of
  both levels report registers unmatched to the RTL (runs 12,
  `signoff/pending`). The rebuild on that synthesis (runs 16, 17) has not
  reached sign-off.
- The partition's first two detailed routes of the rebuild left 7 and 11 M6
  spacing violations over the SDP store's SRAM, where the global router had
  guided two clock gate root nets across the supply straps. With M6
  capacity taken off the SRAMs, the third routed with no violation (runs
  16). Its ECO's incremental route then stopped on DRT-1231, and the
  stage's retry routed the whole block again and held 227 violations; the
  final database was written without the ECO.
- The rebuilt top was routed against views of the partition's clock tree
  checkpoint (runs 17). Its ECO against the routed partition's views, which
  also swaps in the routed abstract, has not run; an OpenSTA look at the
  routed top on the early views read -7.3 ps on the slot mapper's clock
  gate enable in func at SS (an estimate).
- The top's ECO delays each partition's clock pin by two buffers, so that
  the lane ready inputs meet their budget. The tree builder balances the
  spine against each partition's latest register rather than its mean, so
  a later tree should take the partition's mean insertion delay instead.
- The flow's own constraints time scan data and `scan_en` at the link
  period, which neither sign-off mode does. The top's chain inputs to the
  lower partitions miss that period by up to 105 ps in the flow, and its ECO
  judges setup in its first round only.
- Flat timing judges only paths between registers and macros (commit
  d2f5606); paths from and to the top's ports are printed as notes, since
  their budgets count from a mean arrival that differs between flat and
  sign-off timing by about 60 ps. It has not run on the rebuild.
- The partitions' timing views keep scan arcs, so the top's func mode cuts
  the setup check on scan data (`constraints/mstb_scan_func.sdc`, proved by
  `make scan-paths`).
- A fabric reset during a table switch can let the old switch's completion
  clear switch busy for a request made right after the reset (a scratch
  bench run read STATUS 0x19F8). The message model leaves out fabric
  resets, and the specification does not cover the case.
- The transmit lane's beat buffer assertion fired in the top's gate
  simulation from the seed-3 and all-ones starts, before the reset had
  acted (runs 14). The top bench now checks assertions from the first reset
  on (commit e12e45b); the top's gate simulation has not run since.
- The top's database kept the placed partition's abstract as its master,
  which differed from the routed partition's LEF in 12 places (`macros`,
  runs 14). Each back-end stage now gives the database the abstract that
  it names (commit d01f912); no final top has been signed off with it.
- The bench's ten runs take about 53 s, over the 40 s aim, which slows gate
  simulation and the mutation check. The fec run is sensitive to when the
  first switch ends: a later end can overfill port 1's poison queue, and
  the sink then refuses a spilled frame that the specification allows.
- With `dnP_ready` random at 50%, a port leaves about 0.1% of ready cycles
  without a word. The underflow counters are followed to 130, not to their
  saturation at 255.
- The lane paths are about twice the planned cells (runs 1). The two receive
  lane pairs hold 80% of the spine's cells.
