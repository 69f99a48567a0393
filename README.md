# Boucle-MME

Boucle-MME is a Stream-K FP8 matrix-multiply engine for LLM decode, built in
ASAP7 for 1.12 GHz (893 ps). One job computes C = X x W for 4 batch rows, with
OCP E4M3 operands and FP32 results. The iteration space of (output block,
k-group) pairs is split evenly over sixteen hardened compute tiles, whatever
the block boundaries. Blocks that fall across tiles wait in a partial buffer
of two SRAMs until a fixup unit adds their segments exactly, in K order, and
converts each output once. Results are bit-exact and do not depend on the
split. The engine sustains 512 MACs a cycle. Release 1.1 adds the CLEAR
command, which clears an error without a reset. Release 1.2 is a 1.25 GHz
(800 ps) speed grade of release 1.1, laid out again at both levels with the
same function, pins and outline. Release 1.3 is release 1.1's 1.12 GHz
product laid out again at both levels with spare cells in its base layers,
so that a later fix can be made in metal alone. Release 1.4 is such a fix:
JOB and CONFIG packets taken while `cmd_error` is set are dropped until a
CLEAR, wired from release 1.3's spare cells in metal and vias. Release 1.5 is
a twelve-tile derivative, `boucle_mme_12`, for lower-cost parts: release
1.4's function on release 1.3's tile in a 4 x 3 array, one tile row shorter,
at 384 MACs a cycle.

![Routed top level](doc/images/boucle_mme_routed.png)

The die is 357.7 x 449.6 um: a 4 x 4 array of 74.52 um tiles with 11.88 um
channels, a 12 um ring on the west, east and north sides, and a south strip
with the command decoder, splitter, column collectors, partial buffer, fixup
and result stream. The picture is the routed top of release 1.1 (run
`release_1_1`), which `make doc-picture` scales from the layout flow's own
picture. It differs from release 1.0's only in the ECO's 17 cells.

## Targets and measured results, releases 1.4 and 1.5

Release 1.4 is the current sixteen-tile release: release 1.3's routed top
with the decoder's drop rule wired from four spare cells, on release 1.3's
tile. Release 1.5 is the twelve-tile derivative on the same tile. Release
1.4's figures are those of its release run `release_1_4` from a clean clone
of commit de6e08d (`runs/release_1_4.rst`), and release 1.5's those of its
release run `release_1_5` from a clean clone of commit 6428b2b
(`runs/release_1_5.rst`), which equal its record sign-off
`boucle_mme_12_signoff_2`. Earlier releases' figures are in
[doc/releases.rst](doc/releases.rst).

| target | limit | release 1.4, 16 tiles | release 1.5, 12 tiles |
|---|---|---|---|
| clock | 893 ps in `func`, 10 ns in `shift` | both levels signed off at 893 ps (`release_1_4`) | signed off at 893 ps on release 1.3's signed-off tile (`release_1_5`) |
| throughput | 512 / 384 MACs a cycle | 512.000 at B = 64, K = 4,096 (`release_1_4`) | 384.000 at B = 48, K = 4,096; 383.909 at B = 64 against a prediction of 383.909 (`release_1_5`) |
| top die area | 161,700 / 130,700 um2 | 160,802 um2 (`release_1_4`) | 129,897 um2, 357.696 x 363.150 um (`release_1_5`) |
| tile die area, tile setup / hold (sign-off) | 5,600 um2, 0 / 0 | 5,553.2 um2, +39.1 ps at SS / +7.3 ps at FF (`release_1_4`) | the same tile |
| top setup / hold slack (sign-off) | 0 / 0 | +19.5 ps at SS / +8.8 ps at FF (`release_1_4`) | +24.2 ps at SS / +13.1 ps at FF (`release_1_5`) |
| shift-mode setup, SS, top | 0 | +4,972 ps (`release_1_4`) | +5,347 ps (`release_1_5`) |
| flat timing across the hierarchy, SS / FF | 0 | setup +16.8 / +170.4 ps, hold +23.6 / +7.2 ps (own check `flat_timing`, `release_1_4`) | setup +30.8 / +213.5 ps, hold +23.6 / +7.2 ps (own check `flat_timing`, `release_1_5`) |
| clock insertion to any flop, skew across the hierarchy, SS | 595 ps, 100 ps | 442.9 ps, 32.6 ps (own check `flat_timing`, `release_1_4`) | 426.5 ps, 43.8 ps (own check `flat_timing`, `release_1_5`) |
| static IR drop, tile / top (SRAMs at 8 mW) | 0.5% / 2.5% | 0.242% / 1.75% (estimate, `release_1_4`) | 0.242% / 1.75% (estimate, `boucle_mme_12_signoff_2`) |
| Vt mix, tile / top | SLVT at most 28%, RVT at least 35% | SLVT 3.7% / 6.4%, RVT 88.9% / 88.5% (own check `vt_mix`, `release_1_4`) | top SLVT 5.3%, RVT 90.6% (own check `vt_mix`, `release_1_5`) |
| DRC | none | 0 at both levels (`release_1_4`) | 0 (`release_1_5`) |
| scan chains | every chain shifts | 256 bits through each chain of both levels (own check `scan_flush`, `release_1_4`) | 256 bits through each of the ten chains (own check `scan_flush`, `release_1_5`) |
| spare cells | counts, whole clusters, ties, unloaded outputs, chains, reach | all pass, 4 used (own check `spare_check`, `release_1_4`) | all pass, 60 clusters and 13 channel groups (own check `spare_check`, `release_1_5`) |
| metal-only change (release 1.4) | no cell added, removed, resized or moved; base layers, placement, pins, outline, clock tree, M8, M9, V7, V8 unchanged; at most 9 nets rerouted | all held, 9 nets, masks M1 to M5 and V1 to V4 (`release_1_4`, own check `gds_compare`) | not applicable |
| fabric clock offsets by stream | release 1.1's floor for 16 tiles; published for 12 | all at least 5.5 ps over the floor (own check `fabric_offsets`, `release_1_4`) | published from its own views, operand 33.3 / 119.2 ps early / late, result 49.2 / 53.7 ps (own check `fabric_offsets`, `release_1_5`) |
| power at TT, workload | | tile 12.28 mW, top 231.3 mW with the tiles (`release_1_4`) | top 180.8 mW with the tiles (`release_1_5`) |
| bench coverage, mutants | | 100% lines and branches; top 100% and control 85% (`release_1_4`) | 100% lines and branches; 100% and control 90% (`release_1_5`) |

## Releases

Each release is described in full, with its sign-off steps, figures and
pictures, in [doc/releases.rst](doc/releases.rst).

| release | what | commit | release run |
|---|---|---|---|
| 1.5 | the twelve-tile derivative `boucle_mme_12`: release 1.4's function, release 1.3's tile, a 4 x 3 array, 384 MACs a cycle | 6428b2b | `release_1_5`, 197 min 46 s for every product, `make signoff-1.5` |
| 1.4 | a metal-only fix on release 1.3's routed top: JOB and CONFIG packets taken while `cmd_error` is high are dropped until a CLEAR; four spares of cluster 4, 9 nets rerouted, nine masks (M1 to M5, V1 to V4) | de6e08d | `release_1_4`, 159 min 41 s for every product, `make signoff-1.4` |
| 1.3 | release 1.1 laid out again at 1.12 GHz with 3,930 spare cells in 204 clusters and 18 channel groups | 2859443 | `release_1_3`, 146 min 29 s, `make signoff-1.3` |
| 1.2 | the 1.25 GHz grade of release 1.1, both levels laid out again | a241142 | `release_1_2`, 102 min 52 s, `make signoff-1.2` |
| 1.1 | the CLEAR command, a functional ECO on release 1.0's routed top (17 cells added, 1 removed) | 14db3ea | `release_1_1`, 56 min, `make signoff-1.1` |
| 1.0 | the engine as first signed off | 008ef98 | `release_1`, `make signoff-1.0` |

Every release run is one `make signoff` in a clean clone of its commit with
the release bars, and every sign-off in it read SIGNOFF PASS, with every own
check passing and every set of views built. Releases 1.0 to 1.5 are closed
and `signoff/pending` is empty. Commits after 6428b2b change only documents
and run records. What each release closed is listed in its section of
`doc/releases.rst`.

## Open items

These stay open, with their figures in `doc/releases.rst`. They are
weaknesses, not misses: no target is missed, so `signoff/pending` is empty,
and the Makefile keeps the release bars only while it is.

Release 1.5:

- The first release run ran three top sign-offs side by side and ran out of
  the machine's 47 GB; `make signoff` now runs at most two at a time, which
  made the whole run 197 min 46 s (`runs/release_1_5.rst`).
- Global routing left 17 tracks over on 17 gcell edges, one track each, in
  the strip beside the east SRAM's pins, and the layout went on to detailed
  routing with them, which ended with 0 violations
  (`runs/boucle_mme_12_layout.rst`).
- The static IR drop is the sixteen-tile top's (1.75% on VSS at tile 4),
  not lower as the plan expected; the layout flow's own analysis reads
  1.38%.
- Bench: mutant 109 (collector 1 always wins the partial-buffer port)
  survives, because the bench checks no turn order at that port; bits 21 to
  29 of a tile's job counters are exercised only by the tile's own bench,
  which the top's sign-off does not run; the rate and contention runs use
  one traffic pattern each (`tb/README.rst`, section Release 1.5).
- The reference model's cycle model runs with results always ready, so no
  model test sees a result queue deeper than its 11 entries.
- The own floorplan check judges utilization, the 4 x 3 array and the
  channels on the final DEF; pin sides, keep-outs, macro orientation and
  layers are judged by the flow's floorplan check on the placed DEF, and
  nothing checks explicitly that each column chain passes three tiles
  (the scan flush and spare checks give the lengths).
- Flat timing counts 68,651 flops where the chains hold 68,649; the two
  were not identified.
- The fabric offsets hold from release 1.5's own mean clock arrival, 25.7 ps
  earlier at FF than release 1.1's; counted from release 1.1's mean, the
  result stream's late offset would be 27.98 ps against that release's
  28.1 ps.

Release 1.4:

- The path from the splitter's state through `job_start` and the packet
  register's hold term into `packet_valid` keeps 17.0 ps of setup at SS in
  the layout flow's timing, against 129.6 ps in release 1.3: the three spare
  gates and the wire to cluster 4 cost 112.6 ps (`make metal-paths`). The
  `cmd_error` output's setup slack at SS falls from 136.7 to 91.2 ps, inside
  its budget.
- No reset is aimed at the one cycle that a dropped packet spends in the
  register, and the two-edge spacing of dropped packets is checked only in
  the drop cases (`runs/metal_bench_1.rst`). The random seeds 1 and 2 that
  the sign-off runs now draw illegal packets, drops and CLEARs (11 and 17
  illegal packets, 6 and 8 drops, `runs/bench_12.rst`).
- The fix's own netlist comparison (`metal_compare`) rests on 2 x 32,768
  random values; the sign-off's equivalence check is the proof.
- The GDS comparison counts the power grid's stripes on M5 to M7 as ordinary
  metal, so a change there passes and is only listed, and it ignores GDS
  properties and text (`runs/gds_compare_1.rst`).
- CI runs the top's mutants on release 1.4's configuration only; release
  1.0's top configuration runs them in `make signoff`.

Release 1.3:

- The top's record sign-off (`boucle_mme_spares_signoff_1`) failed its
  `levels` check once on a tile GDS that the tile's flow had written again
  after the tile's sign-off (the GDS carries its write time). The release run
  signs off both levels in one sequence.
- The tile's hold margin is 8 ps, against release 1.1's 10 ps, and flat
  timing across the hierarchy reads +7.2 ps of hold at FF.
- Some spare flops' scan links took hold cells (6 of the tile's 18 and 1 of
  the top's 120 on the layouts reviewed), and the strip's spare flops all
  sit on chain 8.
- The spare check's reach limits (26 and 30 um) allow 2 um over the grid's
  own reach for a cluster's move to free sites, and the measured figures keep
  2.06 um, 2.75 um and 3.17 um of that.
- Release 1.1's own views read 0.10 to 0.15 ps under its published offsets at
  three outputs. Release 1.4 corrected the integration note and the fabric
  offsets check's floor to the views' figures (85.7, 71.7 and 28.1 ps late at
  the operand, command and result outputs); release 1.1's own views were not
  judged again against the corrected floor.

Release 1.2:

- Hold at the top is +1.4 ps at FF at `op_valid[0]` in the sign-off and
  +5.8 ps in flat timing, so the fabric's clock may be off the published
  latency by only 11.4 ps early at the operand inputs and 48.4 ps late at the
  result outputs.
- The tile's 81 hold cells on the shared segment of its operand pins were
  not moved onto the branches that need them, and the top carries 1,888 hold
  cells on its operand inputs instead.
- No Vt recovery step runs after timing, and the mix keeps about 20 points to
  each limit without one.

Release 1.1, and every later release where the item is not specific to it:

- Hold at the top is thin (+5.5 ps at FF at the operand inputs, +2.5 ps in
  flat timing at the result outputs), and the fabric's clock may be off the
  published latency only by the offsets by stream in `doc/integration.rst`.
- The bench's CLEAR cases leave some cases unchecked (`tb/README.rst`,
  section Release 1.1).
- Mutant survivors that no port shows are listed with their reasons in
  `tb/README.rst`.
- The ECO's patch data finds the registers with a new next state by 4,096
  random values, and the sign-off's equivalence checks then prove the
  netlist.
- The tile's clock wiring rule is double spacing at minimum width, because
  the kit's width table on M2 to M5 has no double width.
- The collectors of columns 0 and 3 sit beside the SRAMs, not under their
  columns, because holding them there cost setup.
- The SRAM has a typical timing view and no layout in the kit, so the paths
  through it, its IR and the GDS's black box are estimates. DRC at release
  ran on the command's drawn windows. The lock check is not applicable in a
  clone outside the project folder.
- The first layout of the top's Liberty views showed 5.8 ps of extra hold at
  `cmd_valid` at FF, with no cause found; on both release layouts every arc
  is within 1.3 ps.

## Building and testing

| target | what it does |
|---|---|
| `make ci` | The test command. It runs the reference model's tests (`make model-test`), takes the tile through global and detailed placement with its floorplan, scan and equivalence checks, routes the tile far enough to write the views the top is placed with, places the top with its floorplan check, runs the early sign-off on both placed levels, runs the sign-off command's lock, design, bench, coverage and mutant checks on the tile, the lock, design, bench and coverage checks on release 1.0's top, the lock, design and bench checks of release 1.1 on the patched copy (`make eco-copy`), the lock, design, bench, mutant and coverage checks of release 1.4 on its own patched copy (`make metal-copy`), and the lock, design and bench checks of release 1.5 on its copy (`make derivative-copy`). For release 1.5 (`make check-derivative`) it routes release 1.3's tile to its views, places the twelve-tile top with its floorplan and constraint checks and runs the early sign-off on it. For the 1.25 GHz grade (`make check-grade`) it takes its tile through global and detailed placement with the floorplan, scan and equivalence checks (the placed netlist against the RTL), runs the early sign-off on the placed tile with its configuration's lock check, and the lock and design checks of the top's configuration. For release 1.3 (`make check-spares`) it takes its tile through global and detailed placement with the spare insertion, the floorplan check, the spare check on the placed tile, equivalence of the placed netlist with the RTL and the early sign-off on it. The grade's and release 1.3's design and bench files are release 1.1's, so their bench runs once, under release 1.1's configurations. It took 16 minutes 50 seconds in a clean clone with an empty HOME at 2af4e11, beside the end of a top sign-off and the start of a release run (20 minutes 0 seconds at c17c085 before release 1.5's checks, beside two top sign-offs). |
| `make signoff` | Builds and signs off every product that the repository holds, in three chains side by side: release 1.1 then the grade; release 1.3's tile with its sign-off, then release 1.3 and release 1.4 in one chain beside release 1.5 in another, each as below, with the layout tools at 8 threads and the sign-off at 7 jobs, at most two top sign-offs at a time (`SIGNOFF_SLOTS`; each chain's output in `build/own_checks/chain_*.log`). It ends with the verdict of every sign-off, own check and set of views. |
| `make signoff-1.5` | Release 1.5 alone: release 1.3's tile to GDS with its sign-off (which the derivative's levels check reads), then `make top12-gds` (the copy `build/derivative` with the twelve-tile top and its bench patch, synthesis, the top's own layout scripts on `build/boucle_mme_12`, the GDS with release 1.3's tile GDS), the sign-off of `signoff/boucle_mme_12.toml`, its views with `make views-1.5` into `build/views_1.5/`, and every own check with the spare check (13 channel groups) and the fabric offsets without a floor into `build/own_checks_boucle_mme_12`. `make top12-STAGE` runs one stage of the derivative's layout. |
| `make signoff-1.1` | Release 1.1 alone. It rebuilds both levels of release 1.0 from the checkout to GDS, applies the ECO to the top (`make eco-gds`: the patched copy, synthesis of the patched RTL, the patch data of `scripts/eco_patch.py`, the layout ECO, the final step and the GDS), runs the whole sign-off at the tile and at the ECO's top (`signoff/boucle_mme_eco.toml`, with the release bars while `signoff/pending` is empty), runs the project's own checks on the ECO's layout (flat timing across the hierarchy at SS and FF in both modes, clock insertion and skew, the Vt mix, tile utilization and channel widths, a scan shift simulation through every chain of the routed netlists, and a four-state reset simulation of the patched RTL), and builds release 1.1's hand-off views (`make views-1.1`, into `build/views/`, with a manifest for each level). |
| `make signoff-1.2` | The grade alone. Both levels are built from the checkout to GDS (`make grade-tile-final grade-tile-abstract grade-top-gds`), signed off with the release bars (`signoff/mme_tile_1250.toml`, `signoff/boucle_mme_1250.toml`), checked by every own check (into `build/own_checks_boucle_mme_1250`) and given their views (`make views-1.2`, into `build/views_1.2/`). |
| `make signoff-1.3` | Release 1.3 alone: `make spares-tile-final spares-tile-abstract spares-top-gds`, the sign-off of `signoff/mme_tile_spares.toml` and `signoff/boucle_mme_spares.toml`, its views with `make views-1.3` into `build/views_1.3/`, and every own check with the spare check and the fabric offsets check into `build/own_checks_boucle_mme_spares`. |
| `make signoff-1.4` | Release 1.4 alone: release 1.3's tile to GDS with its sign-off (which the fix's levels check reads) and release 1.3's top to its final database, then the fix (`make metal-gds metal-compare`: the patched copy, synthesis of the patched RTL, the patch data of `scripts/metal_patch.py`, the spare wiring of `flow/boucle_mme_metal/metal_eco.tcl` on release 1.3's routed database, the final step and the GDS with release 1.3's tile GDS), the sign-off of `signoff/boucle_mme_metal.toml`, its views with `make views-1.4` into `build/views_1.4/`, and every own check with the used-spare list and the GDS comparison into `build/own_checks_boucle_mme_metal`. `make metal-grt` stops the fix at global route, and `make metal-paths` times its changed paths before and after. |
| `make signoff-1.0` | The same for release 1.0 (`signoff/boucle_mme.toml`, own checks into `build/own_checks`, views into `build/views_1.0/`). |
| `make signoff-record` | Signs off the built layouts once without the release bars and records the figures of all nine configurations in `runs/signoff.csv`, which the release bars refuse to renew. It is run after a change that moves the figures. |

Each product's sign-off target runs outside CI and takes about an hour.
Every set of views now has its SDC views flat, one a mode and corner, checked
in a plain timing session against the source constraints
(`runs/sdc_views_1.rst`).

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
| `doc/` | the specification, interface, design review, integration note and the releases (`doc/releases.rst`) |
| `constraints/` | the SDC of each level, by mode and interface, at 893 ps and for the 1.25 GHz grade (`*_1250.sdc`) |
| `flow/` | floorplan, pin, scan, power grid, clock tree, routing and ECO scripts of each level (the top's take the number of tile rows from the netlist, so they lay out both engines), the release 1.1 ECO (`flow/boucle_mme/clear_eco.tcl`), the grade's settings (`flow/mme_tile_1250/`, `flow/boucle_mme_1250/`), release 1.3's spare insertion (`flow/spares/`) and settings (`flow/mme_tile_spares/`, `flow/boucle_mme_spares/`), and release 1.4's spare wiring, changed-path timing and picture (`flow/boucle_mme_metal/`) |
| `derivative/` | release 1.5's twelve-tile top module (`derivative/rtl/boucle_mme_12.sv`), its bench patch and its design file |
| `eco/`, `designs/` | release 1.1's patches of the RTL and the bench and the patched copy's design file, release 1.4's patches, design file and used-spare list in `eco/metal/`; the tile's and the grade's design files |
| `scripts/` | the project's own checks (release 1.3's spare and fabric offset checks, release 1.4's GDS comparison `gds_compare.py` among them), the flat SDC views' writer and check, the ECOs' patch data (`eco_patch.py`, release 1.4's `metal_patch.py` with its netlist comparison) and the operand paths' report (`operand_paths.py`) |
| `signoff/` | the sign-off configurations of every product, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
