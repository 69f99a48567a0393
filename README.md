# Boucle-MME

Boucle-MME is a Stream-K FP8 matrix-multiply engine for LLM decode, built in
ASAP7 for 1.12 GHz (893 ps). One job computes C = X x W for 4 batch rows, with
OCP E4M3 operands and FP32 results. The iteration space of (output block,
k-group) pairs is split evenly over sixteen hardened compute tiles, whatever
the block boundaries. Blocks that fall across tiles wait in a partial buffer of
two SRAMs until a fixup unit adds their segments exactly, in K order, and
converts each output once. Results are bit-exact and do not depend on the
split. The engine sustains 512 MACs a cycle.

![Routed top level](doc/images/boucle_mme_routed.png)

The die is 357.7 x 449.6 um: a 4 x 4 array of 74.52 um tiles with 11.88 um
channels, a 12 um ring on the west, east and north sides, and a south strip
with the command decoder, splitter, column collectors, partial buffer, fixup
and result stream. The picture is the routed top on the layout of commit 70dfe9a,
which `make doc-picture` scales from the layout flow's own picture.

## Status

The RTL is frozen at commit 786ad1e. From there on an RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, interface and design review (`doc/`), the reference
model, the RTL of both levels at full size (`NUM_TILES` = 16), the top-level
and tile-level testbenches with all runs passing, 100% line and branch
coverage, mutants at both levels, both levels through placement, clock tree,
routing, fill and GDS from `make`, the tile's hand-off views, and the project's
own checks (flat timing, insertion and skew, Vt mix, floorplan, scan flush,
four-state reset).

The tile `mme_tile` is signed off: `signoff run signoff/mme_tile.toml` gives
SIGNOFF PASS (run `mme_tile_signoff_5` at commit af746b7, on the layout of
`mme_tile_signoff_2`).

The top `boucle_mme` is signed off: `signoff run signoff/boucle_mme.toml`
gives SIGNOFF PASS (run `boucle_mme_signoff_4`, on the layout of commit
70dfe9a). The project's own checks pass on the same layouts
(`runs/own_checks.rst`). `make signoff` has been run stage by stage, not yet
end to end from a clean checkout.

Open: the tile ignores a job pulse in a window that
the interface allows but the top never uses (`tile_job_hold` in
`signoff/pending`); the top's own LEF and Liberty hand-off views are not
built yet (its GDS, netlist, SPEF and SDC are); the tile's clock wiring rule is
double spacing at minimum width, because the kit's width table on M2 to M5
has no double width; the outer
column collectors sit beside the SRAMs, not under their columns, because
holding them there cost setup; one mutant survivor of seed 2 (a collector's
round-robin pick) changes only the free block order and is not caught.

## Targets and measured results

Figures are from the runs named, on the layouts of the commits in
`runs/runs.csv`. Sign-off figures are the command's own.

| target | limit | measured | run |
|---|---|---|---|
| throughput, B = 64, K = 4,096 | 512 MACs a cycle | 512.000 | bench `test=workload` |
| back-to-back jobs, K = 256 | 508.031 predicted | 508.031 | bench `test=back_to_back` |
| one job, K = 128 | 504.002 predicted | 504.002 | bench `test=k128` |
| fixup, two segments | 20 cycles | 17 from the macro write (18 from the landing) | bench `test=fixup` |
| tile cells at first synthesis | about 27,000 (54,000 limit) | 15,904 | `first_synthesis` |
| top cells at first synthesis | about 16,000 (32,000 limit) | 26,107 | `boucle_mme_synth_1` |
| NUM_TILES | 12 to 16, nearest 448,000 cells | 16 (280,571 cells) | `first_synthesis` |
| tile die | square at 58% | 74.52 um square, 58.6% placed, 60.9% final | `mme_tile_place_3`, `mme_tile_signoff_5` |
| channels and ring | at most 12 um, 12 um ring | 11.88 um channels, 11.86 to 12.00 um ring | `boucle_mme_place_2`, own check `final_floorplan` |
| top die | | 357.696 x 449.55 um | `boucle_mme_place_2` |
| cells of all levels | about 448,000 planned | 281,710 | `boucle_mme_signoff_4` |
| top clock latency at its registers, SS | 500 ps planned | 407 ps mean | `boucle_mme_signoff_4` |
| tile setup slack, SS | 0 | +27.2 ps | `mme_tile_signoff_5` |
| tile hold slack, FF | 0 | +9.3 ps | `mme_tile_signoff_5` |
| top setup slack, SS | 0 | +3.8 ps | `boucle_mme_signoff_4` |
| top hold slack, FF | 0 | +9.7 ps | `boucle_mme_signoff_4` |
| flat timing across the hierarchy, SS / FF | 0 | setup +16.8 / +198.6 ps, hold +23.3 / +9.3 ps | own check `flat_timing`, layout of 70dfe9a |
| clock insertion to any flop, SS | 595 ps | 453.2 ps | own check `flat_timing`, layout of 70dfe9a |
| skew across the hierarchy, SS | 100 ps | 40.4 ps | own check `flat_timing`, layout of 70dfe9a |
| tile clock pin to its flops, SS | 200 ps | 139 ps mean | `mme_tile_signoff_5` |
| static IR drop, tile | 0.5% | 0.26% | `mme_tile_signoff_5` |
| static IR drop, top | 2.5% | 1.70% VDD, 1.72% VSS | `boucle_mme_signoff_4` |
| Vt mix, tile | SLVT at most 28%, RVT at least 35% | SLVT 4.3%, RVT 87.5% | own check `vt_mix` |
| Vt mix, top | SLVT at most 28%, RVT at least 35% | SLVT 6.8%, RVT 88.0% | own check `vt_mix`, layout of 70dfe9a |
| DRC and router markers, tile | none | 0 | `mme_tile_signoff_5` |
| DRC and router markers, top | none | 0 | `boucle_mme_signoff_4` |
| scan chains | tile 2, top 10 | every chain shifts 256 bits through (tile chains 2,476; column chains 9,904; strip 4,675 and 4,446) | own check `scan_flush`, layout of 70dfe9a |
| power at TT, workload | | tile 12.1 mW, top 226.9 mW with the tiles | `mme_tile_signoff_5`, `boucle_mme_signoff_4` |

IR figures at the top rest on the SRAMs taken as 8 mW each, so they are
estimates.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, takes the
tile through global and detailed placement with its floorplan, scan and
equivalence checks, routes the tile far enough to write the views the top is
placed with, places the top with its floorplan check, runs the early sign-off
on both placed levels, and runs the sign-off command's lock, design, bench and
mutant checks at both levels. It takes about 15 minutes on 15 cores.

`make signoff` rebuilds both levels from the checkout to GDS, runs the whole
sign-off at the tile and then at the top, and then runs the project's own
checks (`make own-checks`): flat timing across the hierarchy, clock insertion
and skew, the Vt mix, tile utilization and channel widths, a scan shift
simulation through every chain of the routed netlists, and a four-state reset
simulation. It runs outside CI and takes about an hour and a half.

Required tools: the `signoff` command (the project's sign-off), and the
synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names, with OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator and KLayout. Python 3 with pytest runs the model.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`mme_tile` and its units, `boucle_mme` and its strip) |
| `tb/` | the top-level and tile-level testbenches and the SRAM's simulation model |
| `model/` | the Python reference model and its tests |
| `doc/` | the specification, interface, design review and integration note |
| `constraints/` | the SDC of each level, by mode and interface |
| `flow/` | floorplan, pin, scan, power grid, clock tree, routing and ECO scripts of each level |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
