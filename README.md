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
so that a later fix can be made in metal alone, and release 1.4, in
progress, is such a fix.

![Routed top level](doc/images/boucle_mme_routed.png)

The die is 357.7 x 449.6 um: a 4 x 4 array of 74.52 um tiles with 11.88 um
channels, a 12 um ring on the west, east and north sides, and a south strip
with the command decoder, splitter, column collectors, partial buffer, fixup
and result stream. The picture is the routed top of release 1.1 (run
`release_1_1`), which `make doc-picture` scales from the layout flow's own
picture. It differs from release 1.0's only in the ECO's 17 cells.

## Targets and measured results, release 1.3

Release 1.3 is the current release. Its figures are those of its release
run `release_1_3` from a clean clone of commit 2859443
(`runs/release_1_3.rst`), which equal those of the record runs. Earlier
releases' figures are in [doc/releases.rst](doc/releases.rst).

| target | limit | measured | run |
|---|---|---|---|
| clock | 893 ps in `func`, 10 ns in `shift` | both levels signed off at 893 ps | `release_1_3` |
| throughput, B = 64, K = 4,096 | 512 MACs a cycle | 512.000 | `release_1_3`, bench `test=workload` |
| tile die area, top die area | 5,600 um2, 161,700 um2 | 5,553.2 um2, 160,802 um2 (release 1.1's outline) | `release_1_3` |
| tile utilization, channels | 58% at the floorplan, channels at most 12 um | 58% at the floorplan, 61.9% final; 11.88 um | own check `final_floorplan`, `release_1_3` |
| tile setup / hold slack (sign-off) | 0 / 0 | +39.1 ps at SS / +7.3 ps at FF | `release_1_3` |
| top setup / hold slack (sign-off) | 0 / 0 | +19.5 ps at SS / +8.8 ps at FF | `release_1_3` |
| shift-mode setup, SS | 0 | tile +6,647 ps, top +4,972 ps | `release_1_3` |
| flat timing across the hierarchy, SS / FF | 0 | setup +16.8 / +170.4 ps, hold +23.6 / +7.2 ps | own check `flat_timing`, `release_1_3` |
| clock insertion to any flop, skew across the hierarchy, SS | 595 ps, 100 ps | 442.9 ps, 32.6 ps | own check `flat_timing`, `release_1_3` |
| static IR drop, tile / top (SRAMs at 8 mW) | 0.5% / 2.5% | 0.242% / 1.75% (estimate) | `release_1_3` |
| Vt mix, tile / top | SLVT at most 28%, RVT at least 35% | SLVT 3.7% / 6.4%, RVT 88.9% / 88.5% | own check `vt_mix`, `release_1_3` |
| DRC | none | 0 at both levels | `release_1_3` |
| scan chains with the spare flops | every chain shifts | 256 bits through each chain of both levels | own check `scan_flush`, `release_1_3` |
| spare cells | counts, whole clusters, ties, unloaded outputs, chains, reach | all pass | own check `spare_check`, `release_1_3` |
| fabric clock offsets by stream | release 1.1's | all at least 5.5 ps over the floor | own check `fabric_offsets`, `release_1_3` |
| power at TT, workload | | tile 12.28 mW, top 231.3 mW with the tiles | `release_1_3` |

## Releases

Each release is described in full, with its sign-off steps, figures and
pictures, in [doc/releases.rst](doc/releases.rst).

| release | what | commit | release run |
|---|---|---|---|
| 1.4 | in progress, a metal-only fix of command handling after an error (JOB and CONFIG packets taken while `cmd_error` is high are dropped until a CLEAR), on release 1.3's routed top | | no figures yet |
| 1.3 | release 1.1 laid out again at 1.12 GHz with 3,930 spare cells in 204 clusters and 18 channel groups | 2859443 | `release_1_3`, 146 min 29 s, `make signoff-1.3` |
| 1.2 | the 1.25 GHz grade of release 1.1, both levels laid out again | a241142 | `release_1_2`, 102 min 52 s, `make signoff-1.2` |
| 1.1 | the CLEAR command, a functional ECO on release 1.0's routed top (17 cells added, 1 removed) | 14db3ea | `release_1_1`, 56 min, `make signoff-1.1` |
| 1.0 | the engine as first signed off | 008ef98 | `release_1`, `make signoff-1.0` |

Every release run is one `make signoff` in a clean clone of its commit with
the release bars, and every sign-off in it read SIGNOFF PASS. Releases 1.0 to
1.3 are closed and `signoff/pending` is empty. What each of them closed is
listed in its section of `doc/releases.rst`.

## Open items

These stay open, with their figures in `doc/releases.rst`.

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
  three outputs, so the fabric offsets check judges release 1.3 only.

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
| `make ci` | The test command. It runs the reference model's tests (`make model-test`), takes the tile through global and detailed placement with its floorplan, scan and equivalence checks, routes the tile far enough to write the views the top is placed with, places the top with its floorplan check, runs the early sign-off on both placed levels, runs the sign-off command's lock, design, bench and mutant checks at both levels of release 1.0, and the lock, design and bench checks of release 1.1 on the patched copy (`make eco-copy`). For the 1.25 GHz grade (`make check-grade`) it takes its tile through global and detailed placement with the floorplan, scan and equivalence checks (the placed netlist against the RTL), runs the early sign-off on the placed tile with its configuration's lock check, and the lock and design checks of the top's configuration. For release 1.3 (`make check-spares`) it takes its tile through global and detailed placement with the spare insertion, the floorplan check, the spare check on the placed tile, equivalence of the placed netlist with the RTL and the early sign-off on it. The grade's and release 1.3's design and bench files are release 1.1's, so their bench runs once, under release 1.1's configurations. It took 14 minutes 2 seconds in a clean clone with an empty HOME at 5bb406d. |
| `make signoff` | Builds and signs off every product that the repository holds: release 1.1, then the grade, then release 1.3, each as below. About three hours. |
| `make signoff-1.1` | Release 1.1 alone. It rebuilds both levels of release 1.0 from the checkout to GDS, applies the ECO to the top (`make eco-gds`: the patched copy, synthesis of the patched RTL, the patch data of `scripts/eco_patch.py`, the layout ECO, the final step and the GDS), runs the whole sign-off at the tile and at the ECO's top (`signoff/boucle_mme_eco.toml`, with the release bars while `signoff/pending` is empty), runs the project's own checks on the ECO's layout (flat timing across the hierarchy at SS and FF in both modes, clock insertion and skew, the Vt mix, tile utilization and channel widths, a scan shift simulation through every chain of the routed netlists, and a four-state reset simulation of the patched RTL), and builds release 1.1's hand-off views (`make views-1.1`, into `build/views/`, with a manifest for each level). |
| `make signoff-1.2` | The grade alone. Both levels are built from the checkout to GDS (`make grade-tile-final grade-tile-abstract grade-top-gds`), signed off with the release bars (`signoff/mme_tile_1250.toml`, `signoff/boucle_mme_1250.toml`), checked by every own check (into `build/own_checks_boucle_mme_1250`) and given their views (`make views-1.2`, into `build/views_1.2/`). |
| `make signoff-1.3` | Release 1.3 alone: `make spares-tile-final spares-tile-abstract spares-top-gds`, the sign-off of `signoff/mme_tile_spares.toml` and `signoff/boucle_mme_spares.toml`, its views with `make views-1.3` into `build/views_1.3/`, and every own check with the spare check and the fabric offsets check into `build/own_checks_boucle_mme_spares`. |
| `make signoff-1.0` | The same for release 1.0 (`signoff/boucle_mme.toml`, own checks into `build/own_checks`, views into `build/views_1.0/`). |
| `make signoff-record` | Signs off the built layouts once without the release bars and records the figures of all seven configurations in `runs/signoff.csv`, which the release bars refuse to renew. It is run after a change that moves the figures. |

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
| `flow/` | floorplan, pin, scan, power grid, clock tree, routing and ECO scripts of each level, the release 1.1 ECO (`flow/boucle_mme/clear_eco.tcl`), the grade's settings (`flow/mme_tile_1250/`, `flow/boucle_mme_1250/`), and release 1.3's spare insertion (`flow/spares/`) and settings (`flow/mme_tile_spares/`, `flow/boucle_mme_spares/`) |
| `eco/`, `designs/` | release 1.1's patches of the RTL and the bench and the patched copy's design file, release 1.4's patches and design file in `eco/metal/` (in progress); the tile's and the grade's design files |
| `scripts/` | the project's own checks (release 1.3's spare and fabric offset checks among them), the flat SDC views' writer and check, the ECO's patch data (`eco_patch.py`) and the operand paths' report (`operand_paths.py`) |
| `signoff/` | the sign-off configurations of every product, the locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
