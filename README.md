# Boucle-MME

Boucle-MME is a Stream-K FP8 matrix-multiply engine for LLM decode, built in
ASAP7 for 1.12 GHz (893 ps). One job computes C = X x W for 4 batch rows, with
OCP E4M3 operands and FP32 results. The iteration space of (output block,
k-group) pairs is split evenly over sixteen hardened compute tiles, whatever
the block boundaries. Blocks that fall across tiles wait in a partial buffer
of two SRAMs until a fixup unit adds their segments exactly, in K order, and
converts each output once. Results are bit-exact and do not depend on the
split. The engine sustains 512 MACs a cycle.

Release 1.6 is the current release and holds every product that the
project delivers: the sixteen-tile engine at 1.12 GHz with the CLEAR command
and the drop of packets after an error (release 1.4's function), the
twelve-tile engine `boucle_mme_12` at 384 MACs a cycle (release 1.5's), and
the 1.25 GHz (800 ps) grade (release 1.2's). Release 1.6 mends the tile's
drain buffer in all three, so that a pause in one tile's operand stream no
longer stalls the other tiles of its column, and each level is laid out
again. Releases 1.0 to 1.5 lack the mend.

![Routed top level](doc/images/boucle_mme_drain_routed.png)

The die is 357.7 x 449.6 um: a 4 x 4 array of 74.52 um tiles with 11.88 um
channels, a 12 um ring on the west, east and north sides, and a south strip
with the command decoder, splitter, column collectors, partial buffer, fixup
and result stream. The picture is release 1.6's routed sixteen-tile top,
which `make drain-picture` scales from the layout flow's own picture.

## Targets and measured results, release 1.6

The figures are those of release 1.6's release run `release_1_6`
(`runs/release_1_6.rst`): one `make signoff` in a clean clone of commit
4ad32cc with the release bars, in which every level read SIGNOFF PASS,
every own check passed and every set of views was built. Its sign-off
figures equal the record sign-offs' in the checkout
(`runs/release_1_6_signoff.rst`, `runs/signoff.csv`), on the layouts of
`runs/release_1_6_layout.rst`, whose final DEFs it rebuilt byte for byte.

| target | limit | sixteen tiles, 1.12 GHz | twelve tiles, 1.12 GHz | sixteen tiles, 1.25 GHz |
|---|---|---|---|---|
| clock | 893 ps (800 ps in the grade) in `func`, 10 ns in `shift` | SIGNOFF PASS at 893 ps at both levels | SIGNOFF PASS at 893 ps, on the same tile | SIGNOFF PASS at 800 ps at both levels |
| throughput | 512 / 384 MACs a cycle | 512.000 at B = 64, K = 4,096 | 384.000 at B = 48; 383.909 at B = 64, as predicted | 512.000 |
| top die area | 161,700 / 130,700 um2 (167,500 in the grade) | 160,802 um2 | 129,897 um2 | 161,675 um2, 358.776 x 450.630 um, 1.08 um wider and taller than release 1.2 |
| tile die area, tile setup / hold (sign-off) | 5,600 um2 (5,860 in the grade), 0 / 0 | 5,553.2 um2, +42.2 ps at SS / +7.4 ps at FF | the same tile | 5,593.5 um2 (74.79 um), +25.2 ps at SS / +7.9 ps at FF |
| top setup / hold slack (sign-off) | 0 / 0 | +4.3 ps at SS / +11.7 ps at FF | +10.5 ps at SS / +9.5 ps at FF | +9.8 ps at SS / +1.4 ps at FF |
| shift-mode setup, SS, top | 0 | +4,456 ps | +5,110 ps | +4,839 ps |
| flat timing across the hierarchy, SS / FF | 0 | setup +4.7 / +197.1 ps, hold +22.3 / +7.4 ps (own check `flat_timing`) | setup +17.3 / +210.8 ps, hold +22.3 / +7.4 ps (own check `flat_timing`) | setup +6.6 / +136.8 ps, hold +24.7 / +7.5 ps (own check `flat_timing`) |
| clock insertion to any flop, skew across the hierarchy, SS | 595 ps, 100 ps | 467.4 ps, 40.8 ps (own check `flat_timing`) | 448.8 ps, 40.8 ps (own check `flat_timing`) | 446.0 ps, 38.8 ps (own check `flat_timing`) |
| static IR drop, tile / top (SRAMs at 8 mW, 9 mW in the grade) | 0.5% / 2.5% | 0.242% / 1.74% (estimate) | 0.242% / 1.74% (estimate) | 0.290% / 1.99% (estimate) |
| Vt mix, tile / top | SLVT at most 28%, RVT at least 35% | SLVT 4.0% / 5.2%, RVT 87.3% / 90.2% (own check `vt_mix`) | top SLVT 6.6%, RVT 88.1% (own check `vt_mix`) | SLVT 6.9% / 7.2%, RVT 77.5% / 86.3% (own check `vt_mix`) |
| DRC | none | 0 at both levels | 0 | 0 at both levels |
| scan chains | every chain shifts | 256 bits through each chain of both levels (own check `scan_flush`) | 256 bits through each of the ten chains (own check `scan_flush`) | 256 bits through each chain of both levels (own check `scan_flush`) |
| spare cells | counts, whole clusters, ties, unloaded outputs, chains, reach | all pass, 60 clusters and 18 channel groups, none used (own check `spare_check`) | all pass, 60 clusters and 13 channel groups, none used (own check `spare_check`) | none in this product |
| operand pauses | another tile of the column within the stall bound (55 / 51 cycles; 39 / 35 at twelve tiles); one-beat fabric finishes | longest stall 19 cycles; every job list finishes (`test=operand_pause`, `test=one_beat_fabric`) | the same | the same |
| fabric clock offsets by stream | release 1.1's floor for 16 tiles; published for 12 | all over the floor, the least by 8.6 ps (operand early, 29.3 ps; own check `fabric_offsets`) | published from its own views: operand 29.8 / 112.9 ps early / late, result 65.8 / 57.8 ps (own check `fabric_offsets`) | not judged, as in release 1.2 |
| power at TT, workload | | tile 12.21 mW, top 230.4 mW with the tiles | top 179.8 mW with the tiles | tile 13.80 mW, top 258.1 mW with the tiles |
| bench coverage, mutants | | 100% lines and branches; 100% and control 85% | 100%; 100% and control 85% | 100%; 100% and control 85% |

## Releases

Each release is described in full, with its sign-off steps, figures and
pictures, in [doc/releases.rst](doc/releases.rst).

| release | what | commit | release run |
|---|---|---|---|
| 1.6 | the drain buffer mend in every delivered product: sixteen tiles at 1.12 GHz (release 1.4's function), twelve tiles (release 1.5's) and the 1.25 GHz grade (release 1.2's), each level laid out again | 4ad32cc | `release_1_6`, 148 min 8 s for every product, `make signoff` |
| 1.5 | the twelve-tile derivative `boucle_mme_12`: release 1.4's function, release 1.3's tile, a 4 x 3 array, 384 MACs a cycle | 6428b2b | `release_1_5`, 197 min 46 s for every product, `make signoff-1.5` |
| 1.4 | a metal-only fix on release 1.3's routed top: JOB and CONFIG packets taken while `cmd_error` is high are dropped until a CLEAR; four spares of cluster 4, 9 nets rerouted, nine masks (M1 to M5, V1 to V4) | de6e08d | `release_1_4`, 159 min 41 s for every product, `make signoff-1.4` |
| 1.3 | release 1.1 laid out again at 1.12 GHz with 3,930 spare cells in 204 clusters and 18 channel groups | 2859443 | `release_1_3`, 146 min 29 s, `make signoff-1.3` |
| 1.2 | the 1.25 GHz grade of release 1.1, both levels laid out again | a241142 | `release_1_2`, 102 min 52 s, `make signoff-1.2` |
| 1.1 | the CLEAR command, a functional ECO on release 1.0's routed top (17 cells added, 1 removed) | 14db3ea | `release_1_1`, 56 min, `make signoff-1.1` |
| 1.0 | the engine as first signed off | 008ef98 | `release_1`, `make signoff-1.0` |

Each release run is one `make signoff` in a clean clone of its
commit with the release bars, and every sign-off in it read SIGNOFF PASS,
with every own check passing and every set of views built. Releases 1.0 to
1.5 are closed. They lack release 1.6's mend, and their targets, with
release 1.1's ECO and release 1.4's metal fix that release 1.6's layouts do
not need, stay in the tree outside `make signoff` and `make ci`; they last
ran at commit 6428b2b. Release 1.6 is closed by its release run at
4ad32cc; later commits change only documents and run records. What each release closed is listed in its section of
`doc/releases.rst`.

## Open items

These stay open, with their figures in `doc/releases.rst`. None is a miss:
`signoff/pending` is empty, so the Makefile runs the sign-off with the
release bars. They are weaknesses.

Release 1.6:

- The 1.25 GHz top keeps 1.4 ps of hold at FF in its sign-off, at
  `op_data[868]` into tile 6, against 6.7 ps on its round 2 layout. The
  layout flow read +12.7 ps there as its worst, and the gap was not looked
  into. Its fabric may therefore be clocked at most 1.4 ps ahead of the
  published latency at the operand inputs.
- The grade's result outputs are repaired to a hold floor of 45 ps over the
  top's reference, because flat timing, which counts from a tile flop at the
  mean of both levels, read -6.2 ps there on round 2
  (`runs/release_1_6_layout.rst`, round 6).
- At the release run both tiles' mutant checks read 29 of 30: mutant 19
  (`row_reserved[1]` of the drain buffer stuck at 0) survives the top
  bench, since a release does not count the tile bench, which catches it.
  At the top it only moves part of a tile's stall to its next beat, which
  was reasoned and not proved, and no top bench case pins each beat's
  handshake cycle yet (`runs/release_1_6.rst`).
- The sixteen-tile top's hold in shift mode at FF is +4.2 ps, at `scan_en`
  into a spare flop's SE pin.
- The sixteen-tile top keeps 4.3 ps of setup at SS in its sign-off (4.7 ps
  in flat timing) on the operand valid bits into the inner tiles, against
  release 1.4's 19.5 ps.
- The mended tops hold their spares firm from insertion on, which releases
  1.3 to 1.5 did not, after the repairs' legalization had moved two or three
  channel groups per top apart (`runs/release_1_6_layout.rst`).
- The 1.12 GHz tile sizes its scan outputs with 650 ps outside while it
  repairs, a flow setting; the sign-off holds the specification's half
  period there.
- The top bench's pause cases check the stall bound only in the paused
  tile's column, in five fixed cases with at most nine tiles active, so the
  converter seldom makes a collector wait; the one-beat fabric has one
  serving order and a time-out of two cycles a beat
  (`tb/README.rst`, section Release 1.6).
- In the tile bench, `test=drain`, `test=stream` and `test=port_hold` never
  make a word 0 wait for its row-3 beat; `test=pause` runs one seed with
  pauses of at most 24 cycles, and its gap check looks only at cycles with
  `acc_ready` high.
- Control mutant 96 of the twelve-tile top (the mend's `partial_start` term)
  survives every bench. A formal proof (`formal/drain_word0`, run by
  `make ci`) shows that it is equivalent to the RTL.
- The reference model's cycle model takes pauses through its hold hook, but
  cannot express a fabric that offers one beat at a time, so only the bench
  runs that case.

Releases 1.0 to 1.5 lack the drain buffer mend. Their own open items follow
as they stood at their release runs.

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
- CI ran the top's mutants on release 1.4's configuration only; release
  1.0's top configuration ran them in `make signoff`. CI now runs release
  1.6's alone.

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
| `make ci` | The test command, on release 1.6. It runs the reference model's tests (`make model-test`); the sign-off command's lock, design, bench, mutant and coverage checks on the sixteen-tile top's patched copy (`make drain-copy`), the lock, design and coverage checks of the mended 1.12 GHz tile's configuration (whose coverage check runs the tile bench too), the lock, design and bench checks of the twelve-tile and 1.25 GHz tops on their copies (`make drain12-copy`, `make drain1250-copy`) and the lock and design checks of the 1.25 GHz tile; takes both mended tiles through global and detailed placement with the floorplan, scan and equivalence checks (the placed netlist against the RTL) and on to the views that the tops are placed with; places the three tops with their floorplan and constraint checks; runs the spare check on the placed 1.12 GHz tile; runs the early sign-off on all five placed levels; and runs the formal proof of the drain buffer's word-0 rule with its run on the unmended rule, which must fail (`make check-formal`). Releases 1.0 to 1.5 are outside it. Its time in a clean clone is in `doc/releases.rst`, section Release 1.6. |
| `make signoff` | Builds and signs off release 1.6, every product that the project delivers (`make signoff-1.6`), in two chains side by side: the mended 1.12 GHz tile to GDS with its sign-off, then the sixteen-tile and twelve-tile tops side by side, each to GDS with its sign-off, views and own checks; and the 1.25 GHz tile and top the same way. The layout tools run at 8 threads and the sign-off at 7 jobs, at most two top sign-offs at a time (`SIGNOFF_SLOTS`; each chain's output in `build/own_checks/chain_1.6*.log`). It ends with the verdict of every sign-off, own check and set of views. |
| `make signoff-1.6` | The same. `make drain-tile-STAGE`, `drain1250-tile-STAGE`, `drain-top-STAGE`, `drain12-top-STAGE` and `drain1250-top-STAGE` run one stage of a level; `make views-1.6` builds the three products' views into `build/views_1.6/`, `build/views_1.6_12/` and `build/views_1.6_1250/`; `make drain-picture` the pictures of the routed tops. |
| `make signoff-1.0` to `make signoff-1.5` | Earlier releases, outside `make signoff` and `make ci`, with release 1.1's ECO and release 1.4's metal fix, which release 1.6's layouts do not need. They last ran in release 1.5's release run at commit 6428b2b (`runs/release_1_5.rst`) and are described below as they ran there. |
| `make signoff-1.5` | Release 1.5 alone: release 1.3's tile to GDS with its sign-off (which the derivative's levels check reads), then `make top12-gds` (the copy `build/derivative` with the twelve-tile top and its bench patch, synthesis, the top's own layout scripts on `build/boucle_mme_12`, the GDS with release 1.3's tile GDS), the sign-off of `signoff/boucle_mme_12.toml`, its views with `make views-1.5` into `build/views_1.5/`, and every own check with the spare check (13 channel groups) and the fabric offsets without a floor into `build/own_checks_boucle_mme_12`. `make top12-STAGE` runs one stage of the derivative's layout. |
| `make signoff-1.1` | Release 1.1 alone. It rebuilds both levels of release 1.0 from the checkout to GDS, applies the ECO to the top (`make eco-gds`: the patched copy, synthesis of the patched RTL, the patch data of `scripts/eco_patch.py`, the layout ECO, the final step and the GDS), runs the whole sign-off at the tile and at the ECO's top (`signoff/boucle_mme_eco.toml`, with the release bars while `signoff/pending` is empty), runs the project's own checks on the ECO's layout (flat timing across the hierarchy at SS and FF in both modes, clock insertion and skew, the Vt mix, tile utilization and channel widths, a scan shift simulation through every chain of the routed netlists, and a four-state reset simulation of the patched RTL), and builds release 1.1's hand-off views (`make views-1.1`, into `build/views/`, with a manifest for each level). |
| `make signoff-1.2` | The grade alone. Both levels are built from the checkout to GDS (`make grade-tile-final grade-tile-abstract grade-top-gds`), signed off with the release bars (`signoff/mme_tile_1250.toml`, `signoff/boucle_mme_1250.toml`), checked by every own check (into `build/own_checks_boucle_mme_1250`) and given their views (`make views-1.2`, into `build/views_1.2/`). |
| `make signoff-1.3` | Release 1.3 alone: `make spares-tile-final spares-tile-abstract spares-top-gds`, the sign-off of `signoff/mme_tile_spares.toml` and `signoff/boucle_mme_spares.toml`, its views with `make views-1.3` into `build/views_1.3/`, and every own check with the spare check and the fabric offsets check into `build/own_checks_boucle_mme_spares`. |
| `make signoff-1.4` | Release 1.4 alone: release 1.3's tile to GDS with its sign-off (which the fix's levels check reads) and release 1.3's top to its final database, then the fix (`make metal-gds metal-compare`: the patched copy, synthesis of the patched RTL, the patch data of `scripts/metal_patch.py`, the spare wiring of `flow/boucle_mme_metal/metal_eco.tcl` on release 1.3's routed database, the final step and the GDS with release 1.3's tile GDS), the sign-off of `signoff/boucle_mme_metal.toml`, its views with `make views-1.4` into `build/views_1.4/`, and every own check with the used-spare list and the GDS comparison into `build/own_checks_boucle_mme_metal`. `make metal-grt` stops the fix at global route, and `make metal-paths` times its changed paths before and after. |
| `make signoff-1.0` | The same for release 1.0 (`signoff/boucle_mme.toml`, own checks into `build/own_checks`, views into `build/views_1.0/`). |
| `make signoff-record` | Signs off release 1.6's built layouts once without the release bars and records the figures of its five configurations in `runs/signoff.csv`, which the release bars refuse to renew. It is run after a change that moves the figures. |

Each product's sign-off runs outside CI and takes about an hour.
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
| `flow/` | floorplan, pin, scan, power grid, clock tree, routing and ECO scripts of each level (the top's take the number of tile rows from the netlist, so they lay out both engines), the release 1.1 ECO (`flow/boucle_mme/clear_eco.tcl`), the grade's settings (`flow/mme_tile_1250/`, `flow/boucle_mme_1250/`), release 1.3's spare insertion (`flow/spares/`) and settings (`flow/mme_tile_spares/`, `flow/boucle_mme_spares/`), release 1.4's spare wiring, changed-path timing and picture (`flow/boucle_mme_metal/`), and release 1.6's settings (`flow/mme_tile_drain/`, `flow/boucle_mme_drain/`, `flow/boucle_mme_12_drain/`, `flow/boucle_mme_1250_drain/`) |
| `eco/drain/` | release 1.6's patches of the tile's RTL, the top bench and the tile bench, and the design files of its five configurations |
| `derivative/` | release 1.5's twelve-tile top module (`derivative/rtl/boucle_mme_12.sv`), its bench patch and its design file |
| `eco/`, `designs/` | release 1.1's patches of the RTL and the bench and the patched copy's design file, release 1.4's patches, design file and used-spare list in `eco/metal/`; the tile's and the grade's design files |
| `scripts/` | the project's own checks (release 1.3's spare and fabric offset checks, release 1.4's GDS comparison `gds_compare.py` among them), the flat SDC views' writer and check, the ECOs' patch data (`eco_patch.py`, release 1.4's `metal_patch.py` with its netlist comparison) and the operand paths' report (`operand_paths.py`) |
| `formal/` | the formal proof of the drain buffer's word-0 rule (`formal/drain_word0`) |
| `signoff/` | the sign-off configurations of every product, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
