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
and result stream. The picture is the routed top of the release run
(`release_1`, commit 008ef98), which `make doc-picture` scales from the layout
flow's own picture.

## Release 1.0

Release 1.0 is commit 008ef98. One `make signoff` in a clean clone of it, with
`build/` linked to an empty folder and 8 threads, rebuilt both levels from
synthesis to GDS, ran the sign-off command with its release bars at both
levels, ran the project's own checks and built the hand-off views
(run `release_1`, 59 minutes, `runs/release_1.rst`):

| step | verdict |
|---|---|
| `mme_tile`, `signoff run --release` | SIGNOFF PASS |
| `boucle_mme`, `signoff run --release` | SIGNOFF PASS |
| own check `flat_timing` (SS and FF, `func` and `shift`) | PASS |
| own check `vt_mix` | PASS |
| own check `final_floorplan` | PASS |
| own check `scan_flush` (every chain) | PASS |
| own check `reset_unknowns` | PASS |
| hand-off views of both levels (`make views`) | built, with manifests |

Commits after 008ef98 change only documents and run records. `signoff/pending`
is empty. The RTL was frozen at commit 786ad1e and changed
once after that, in the tile's sequencer (commit 672ff40), because the tile
bench's `test=port_hold` failed: the tile ignored a job pulse while the
running job's last beat waited in the skid register, where the interface
holds a job only until its last beat is taken.

Closed: the specification, interface, design review and integration note
(`doc/`), the reference model, the RTL of both levels at full size
(`NUM_TILES` = 16), the top-level testbench (12 runs) and the tile's own
bench (6 runs, `port_hold` among them), 100% line and branch coverage,
mutants at both levels, both levels from synthesis to GDS from `make`, the
die-area goals, the hand-off views of both levels (GDS, LEF, Liberty at SS,
TT and FF, netlists, SPEF, SDC by mode, Vt-mix report), and the project's own
checks.

Open, with their reasons:

- The tile's clock wiring rule is double spacing at minimum width, because
  the kit's width table on M2 to M5 has no double width.
- The collectors of columns 0 and 3 sit beside the SRAMs, not under their
  columns, because holding them there cost setup.
- Mutant survivors that no port shows are listed with their reasons in
  `tb/README.rst`, among them two in the tile's sequencer that only the tile
  bench catches.
- Hold at the top's operand inputs is thin (+5.2 ps at FF), because the
  tiles need 49 to 69 ps of hold at their operand pins, and flat timing reads
  +2.7 ps at the result outputs at FF. The result outputs keep less hold
  than the 50 ps clock tolerance asked of the fabric (`doc/integration.rst`).
  What would widen the top's setup margin next is in `runs/release_1.rst`.
- The first layout of the top's Liberty views showed 5.8 ps of extra hold at
  `cmd_valid` at FF, with no cause found (`runs/boucle_mme_views_1.rst`); on
  the release layout every arc is within 1.2 ps.
- The SRAM has a typical timing view and no layout in the kit, so the paths
  through it, its IR and the GDS's black box are estimates.

## Targets and measured results

Sign-off figures are the command's own, from the release run `release_1`
(commit 008ef98); the bench figures are from the same run's bench check, the
first-synthesis counts from the runs named.

| target | limit | measured | run |
|---|---|---|---|
| throughput, B = 64, K = 4,096 | 512 MACs a cycle | 512.000 | `release_1`, bench `test=workload` |
| back-to-back jobs, K = 256 | 508.031 predicted | 508.031 | `release_1`, bench `test=back_to_back` |
| one job, K = 128 | 504.002 predicted | 504.002 | `release_1`, bench `test=k128` |
| collector contention | op_ready low at most 51 cycles (55 for a first partial) | 51 (55) | `release_1`, bench `test=k128,contention` |
| fixup, two segments | 20 cycles | 17 from the macro write (18 from the landing) | `release_1`, bench `test=fixup` |
| tile cells at first synthesis | about 27,000 (54,000 limit) | 15,904 | `first_synthesis` |
| top cells at first synthesis | about 16,000 (32,000 limit) | 26,107 | `boucle_mme_synth_1` |
| NUM_TILES | 12 to 16, nearest 448,000 cells | 16 (280,571 cells) | `first_synthesis` |
| tile die area | at most 5,600 um2 | 5,553.2 um2 (74.52 um square) | `release_1` |
| tile utilization | 58% at the floorplan | 58% at the floorplan, 61.0% final | `release_1` |
| top die area | at most 161,700 um2 | 160,802 um2 (357.696 x 449.55 um) | `release_1` |
| channels and ring | at most 12 um, 12 um ring | 11.88 um channels, 11.86 to 12.00 um ring | own check `final_floorplan`, `release_1` |
| cells of all levels | about 448,000 planned | 280,938 | `release_1` |
| tile setup slack, SS | 0 | +40.3 ps | `release_1` |
| tile hold slack, FF | 5 ps kept for flat timing | +8.6 ps | `release_1` |
| top setup slack, SS | 0 | +6.0 ps | `release_1` |
| top hold slack, FF | 0 | +5.2 ps | `release_1` |
| shift-mode setup, SS | 0 | tile +6,624 ps, top +4,854 ps | `release_1` |
| flat timing across the hierarchy, SS / FF | 0 | setup +12.8 / +182.2 ps, hold +28.8 / +2.7 ps | own check `flat_timing`, `release_1` |
| clock insertion to any flop, SS | 595 ps | 463.0 ps | own check `flat_timing`, `release_1` |
| skew across the hierarchy, SS | 100 ps | 33.9 ps | own check `flat_timing`, `release_1` |
| top clock latency at its registers | 500 ps planned at SS | 413 ps at SS, 315 at TT, 263 at FF (mean) | `release_1` |
| tile clock pin to its flops, SS | 200 ps | 145 ps mean | `release_1` |
| static IR drop, tile | 0.5% | 0.28% | `release_1` |
| static IR drop, top | 2.5% | 1.73% | `release_1` |
| Vt mix, tile | SLVT at most 28%, RVT at least 35% | SLVT 3.1%, RVT 90.3% | own check `vt_mix`, `release_1` |
| Vt mix, top | SLVT at most 28%, RVT at least 35% | SLVT 5.3%, RVT 88.3% | own check `vt_mix`, `release_1` |
| DRC and router markers | none | 0 and 0 at both levels | `release_1` |
| scan chains | tile 2, top 10 | every chain shifts 256 bits through | own check `scan_flush`, `release_1` |
| power at TT, workload | | tile 12.11 mW, top 227.7 mW with the tiles | `release_1` |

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
sign-off at the tile and then at the top (with the release bars while
`signoff/pending` is empty), runs the project's own checks (`make
own-checks`): flat timing across the hierarchy, clock insertion and skew, the
Vt mix, tile utilization and channel widths, a scan shift simulation through
every chain of the routed netlists, and a four-state reset simulation, and
builds the hand-off views (`make views`, into `build/views/`, with a
manifest for each level). It runs outside CI and takes about an hour. The
release bars refuse to renew `runs/signoff.csv`, so after a change that moves
the figures, `make signoff-record` signs off the built layouts once without
them and records the figures.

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
