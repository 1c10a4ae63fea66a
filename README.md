# smew-mstb

smew-mstb is the DisplayPort 2.1 multistream branch data path of a docking
hub, built in ASAP7 for a 1.0 GHz link clock. One upstream link of four UHBR20
lanes (128b/132b, RS(198,194) forward error correction) enters a vertical
spine, which corrects, descrambles and splits the 64-slot MTP into tagged
streams. Four copies of one hardened port partition select, buffer and
rebuild those streams for four downstream links. The spine is the top level
`mstb`; the partition is `mstb_port`, placed as `u_port0` to `u_port3`.

![Routed top level](runs/mstb_final.png)

The routed partition is in `runs/mstb_port_route.png`.

Status: both levels are routed to GDS from the synthesis that keeps each
flop matched to its RTL register (commit 6adee5f) and were signed off with
`signoff run` in both modes at SS and FF. The partition is OPEN on one clock
pin's slew at TT (runs 16 and 19). The top's final database, after its ECO
against the routed partition's views, is OPEN on a setup miss of 77.9 ps at
one lane's valid input, behind a hold buffer that the ECO added, on 22 slot
mapper registers that the `rtl` check cannot match, on power and IR drop,
which the command does not compute for this hierarchy, and on the
partition's open item (runs 18). Flat timing, latencies, scan shift, the
four-state reset check and the bus plan check pass on the final netlists
of both levels. The design is not signed off: the items in
`signoff/pending` are open.

## Targets and results

Figures come from the full sign-off of each level's final database of the
rebuild (partition: runs 16 and 19; top: runs 18, `runs/signoff.csv`) and
from `make verify` on the same final netlists (runs 18), unless a row says
otherwise. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| link clock, partition, routed | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, extracted | setup +11.8 ps, hold +2.0 ps in both modes; one clock pin at 77.5 ps slew at TT (limit 60, pending) | runs 16, 19 (commit ab3e051) |
| link clock, top, routed | as above | func: setup -77.9 ps at SS from `up_valid[2]` (64 endpoints, pending), +106.6 ps at TT; shift: setup +18.9 ps (SS); hold +4.2 ps (FF) in both modes; clock pin slew 52.7 ps at TT | runs 18 (commit 754a72b) |
| flat timing, both levels | as above | pass in func and shift at SS and FF: worst setup +3.7 ps (func SS), worst hold +2.0 ps (func FF); payload (review B5) setup +464.9 to +495.1 ps (SS), hold +53.4 to +65.1 ps (FF) in all four partitions; the port note repeats the `up_valid[2]` miss (-67.7 ps) | runs 18 |
| throughput | at least 57 data beats per 100 cycles | 58.64 (RTL bench, workload run) | runs 18 |
| payload latency | at most 4 cycles, equal in all partitions | 2 cycles in all four (RTL and final netlists) | runs 18 |
| RS correction latency | at most 24 cycles | 17 (frame ready), 19 (last result), RTL and final netlists | runs 18 |
| static IR drop, partition | 1% a rail | 0.47% (estimate: typical-only SRAM power) | runs 16 |
| static IR drop, top | 2% a rail | sign-off's check does not run at the top (pending); stand-in on the final database: 12.41% VDD and 14.19% VSS at the partitions' clock delay buffers, 1.38% and 1.54% elsewhere (estimate) | runs 18 |
| partition utilization | 54% | 53.6% routed | runs 16 |
| outline | partition about 1:2 | partition 95.04 x 190.08 um, top 254.016 x 380.16 um, both routed | runs 16, 18 |
| SLVT share | at most 32% of cells per level | 0.2% on each level, final databases | runs 16, 18 |
| cells | about 24,000 a partition, 18,000 spine | 43,768 and 53,084 at synthesis; 49,519 and 56,051 in the final databases (the top's count holds its own cells only) | runs 16, 18 |
| coverage | 90% of lines and branches | partition 100% and 99.6%; top 99.7% and 99.5% | runs 16, 18 |
| mutants, top | 26 of 30 and 14 of 20 caught | 27 and 15 (four survivors need better tests) | runs 18 |
| mutants, partition | as above | 29 of 30 and 20 of 20 (the survivor changes no output) | commit 2aa0ed4 |
| DRC, LVS | no error class beyond a stock block's | both levels: DRC pass (partition 40 windows, top 203 of 1,014), LVS pass (metal traced to pins, no device extraction in the kit) | runs 16, 18 |
| gate simulation | the bench on the final netlists | 20 of 20 on each level | runs 16, 18 |
| scan shift | every chain of the final netlists | partition 4 chains, top 21 chains (1,994 cycles), pass | runs 16, 18 |
| bus plan | routed layers and flops as planned | pass: 20 bus instances match the plan's layers and flop counts, no feedthrough | runs 18 |

## RTL freeze

The RTL froze at commit 44cebc0: `rtl/`, the SRAM models in `sim/` and the
package constants (four streams a partition). From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI. Later changes to assertions only, which synthesis ignores, follow the
same rule. The routed outline of the partition is 95.04 x 190.08 um (core
92.88 x 187.92 um, 53.6% utilization on the rebuild, runs 16). The routed
outline of the top is 254.016 x 380.16 um (core 251.856 x 378.0 um, standard
cells at 34.9% of the area outside the macros and partitions on the
rebuild's final database, runs 18).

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

- The top misses setup by 77.9 ps in func at SS from `up_valid[2]` to lane
  2's pin registers (64 endpoints, 2.758 ns in all). The ECO's hold repair
  put a `BUFx2` at the port, which then drives the port's long net, and
  timed that net without its wire (EST-0027). The top's ECO now reads the
  func mode's setup cuts on the scan ports and asks its hold repair for
  100 ps of setup slack (commits da10cd1 and a6a8bb3). A run of that ECO
  in a scratch folder routed clean, and flat timing's port note on it reads
  +3.7 ps where it read -67.7 ps, but that database has not been signed
  off (runs 18).
- The `rtl` check matches 22 of the top's registers to no RTL register or
  to one that differs, all in the slot mapper's tables (`active_table`,
  `lookup_group`, `launch`), whose RTL declares unpacked arrays. The cause
  is not found. The equivalence check with the synthesized netlist and 20
  of 20 gate simulations of the final netlist pass.
- `signoff` 1.6d computes neither power nor IR drop at the top: the locked
  limits give the 256x32 SRAM's power at the top, where it lies only inside
  the partitions, and the check stops on it. The stand-in, `make
  drop-top-final` on the final database, fails: 12.41% on VDD and 14.19% on
  VSS at the partitions' clock delay buffers, which sit on row ends at the
  spine's edge. Away from those four sites the top reads 1.38% and 1.54%
  (runs 18). The buffers must move inside the spine, under its straps.
- One partition clock pin reads 77.5 ps of slew at TT (limit 60). Its flop
  lies 17.8 um from its leaf buffer, and the routed branch has 2,894 ohm,
  where the tree builder's estimate gave 29.9 ps. The ECO that moves such
  pins to a nearer leaf stopped twice on DRT-1231 at a spare flop's scan
  input that it had not touched, and the partition's ECO now keeps its clean
  route when that happens (runs 19). A tree with a smaller cluster diameter
  is untried.
- The top's clock tree put three delay buffers, the most allowed, on each
  partition's clock pin against the early views. Against the routed views
  the lane ready inputs read +55.2 to +58.6 ps, so fewer buffers would do.
  The tree builder balances the spine against each partition's latest
  register rather than its mean.
- The flow's own constraints time scan data and `scan_en` at the link
  period, which neither sign-off mode does; only the top's ECO reads the
  func mode's cuts.
- Flat timing judges only paths between registers and macros (commit
  d2f5606); paths from and to the top's ports are printed as notes, since
  their budgets count from a mean arrival that differs between flat and
  sign-off timing.
- The partitions' timing views keep scan arcs, so the top's func mode cuts
  the setup check on scan data (`constraints/mstb_scan_func.sdc`, proved by
  `make scan-paths`).
- A fabric reset during a table switch can let the old switch's completion
  clear switch busy for a request made right after the reset (a scratch
  bench run read STATUS 0x19F8). The message model leaves out fabric
  resets, and the specification does not cover the case.
- Four mutants survive at the top (the mutation check passes its count):
  the RS solver's silent flag, the MTP builder's SDP replacing flag after a
  header, the link-down counter's saturation and a lane's skip confirmation.
  Each needs a better test.
- The bench's ten runs take about 58 s, over the 40 s aim, which slows gate
  simulation and the mutation check. The fec run is sensitive to when the
  first switch ends: a later end can overfill port 1's poison queue, and
  the sink then refuses a spilled frame that the specification allows.
- With `dnP_ready` random at 50%, a port leaves about 0.1% of ready cycles
  without a word. The underflow counters are followed to 130, not to their
  saturation at 255.
- The lane paths are about twice the planned cells (runs 1). The two receive
  lane pairs hold 80% of the spine's cells.
- A top ECO needs about 28 GB, and the partition's detailed route about
  21 GB, so the two cannot run side by side on a 48 GB machine without swap.
