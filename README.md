# Local tone mapping for HDR cameras on the ECP5-85

One SystemVerilog source builds two images for the Lattice LFE5U-85F (speed
grade 8, CABGA381):

- A: one 1080p60 sensor, two pixels per 74.25 MHz core clock, one 148.5 MHz
  video port.
- B: two 720p60 sensors, one pixel per clock each, two 74.25 MHz video ports.

The pipeline is the photographic local operator with shift-add surrounds,
described in `doc/specification.rst`. Ports, pins and registers are in
`doc/interface.rst`, the review findings with their coverage in
`doc/design_review.rst`, and the top-level cases in `doc/test_plan.rst`.

## Test command

```
make test
```

It lints the RTL and checks the pinout, runs the model tests, the full-size
PSNR check, the unit testbenches and the short-frame top-level testbench of
both variants, synthesizes and packs both images, and runs the fault-injection
check. `.ci/run` installs what it needs and calls it. Packing is nextpnr's
packer (`--pack-only`) with the floorplan applied; placement, routing and
ecppack of both variants stay in `make full`.
A run of `.ci/run` on a clean clone of b53baba, with an empty HOME and an
empty build folder, passed in 10 min 30 s beside the two tunnel simulations
(94 short runs, no known miss, 20 unit benches, 7 fault rows caught and 5
listed as not building). On 62d3073, whose tests are the same, it passed in
16 min 42 s with nothing else on the machine. The later commits change
records and documents.

Full-size runs, outside CI (full frames in Verilator, nextpnr on four seeds
for A and B, ecppack, the report that fails unless all four seeds of A and
the committed seed and two others of B meet every clock and hold, the shell
record of the release and the per-unit resource table):

```
make -k -j6 full
```

With `-j6` make runs the full-size simulations (six side by side, longest
first) and the long short runs (three side by side) beside the place and
route of both variants, whose eight seeds hold 8 cores. The tunnel cases
set the length of the run: 4.5 minutes per frame of B alone and 5 to 7
beside place and route on the machine of release 1.2.2, so the runner
allows a full-size run 25,000 s. `make
tb-tunnel` runs them alone.

Other targets outside CI: `make tb-coverage`, `make tb-tunnel`, `make
gate-smoke`, `make gate-reset`, `make units` and `make smoothing-study`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, notes on the receiver and the output timing, review table, test plan |
| `model/` | bit-exact model, float reference, PSNR check |
| `rtl/` | design (`core/` pixel path, `shell/` receivers, ports, host, `top/`) |
| `rtl/gen/` | generated surround weights and gamma table, with their generators |
| `tb/` | cell models, unit and top-level testbenches, gate-level runs |
| `tests/` | model tests, cases, scenes, fault table |
| `flow/` | synthesis, place and route, floorplan, pinout check, reports |
| `runs/` | records of runs that decided something |

## Release 1.2.2 status

Release 1.2.2 repairs the layout of release 1.2.1 and adds no feature. Its
RTL is that of 52b4887 and its flow that of 99f13ec. The later commits
change the shell record's reading of the floorplan (d2906d2), which place
and route does not read, the full-size runner's time limit, records and
documents. The layout figures below come from `make -k -j4 full-report
shell-record units` on a clean clone of 99f13ec, with the report and shell
record run again in the same clone at d2906d2, where every place and route
stage kept its inputs (`runs/release-1.2.2.rst`). The simulations ran on
e2446cb, f67ba79 and b53baba, whose RTL is the same.

- The SPI slave takes a read one `osc` clock after the eighth SCK edge, from
  the stored command, so the register read mux and the write decode start at
  flops. MISO's first data bit moves one `osc` clock later (interface
  specification, SPI at 10 MHz).
- Every floorplan region is a rectangle. B's halves take the whole host band
  again. nextpnr's annealing refinement hung on the halves with the band's
  middle cut out (`runs/pnr-b.rst`, Release 1.2.2).
- Each row sequencer is held beside its receiver strip, so the receive
  FIFO's read handshake no longer crosses the device.
- In B the luminance colour unit's multipliers are held on multiplier row
  58 and the output colour unit's on rows 34 to 58, so both keep off row
  34, where router2's overuse gathered, and off row 10 (doc/floorplan.rst,
  Reasons).
- The host band rule stays off. With it on in the first layout, B's router2
  kept overused wires in the band's middle on every seed.

No ECO or metal patch was made in this or an earlier release, so no such
script stays in the tree.

### Met

| Item | Figure | Run |
|---|---|---|
| A: every clock and hold on all four seeds | core 92.56 to 93.94, osc 113.71 to 133.07, pix 158.13 to 170.65, rx_sclk 128.45 to 145.39 MHz against 74.25, 74.25, 148.5 and 111.38; committed seed 3: core 93.94, osc 133.07, pix 170.65, rx_sclk 129.70 MHz; 55,552 SDF hold endpoints met on every seed (worst 0.36 ns) | layout of 99f13ec |
| B: every clock and hold on the committed seed and two others | all four seeds meet: committed seed 1 core 78.76, osc 101.01, rx_sclk 115.82 and 116.48 MHz; seeds 2 to 4 core 74.28 to 81.49, osc 88.32 to 114.12, rx_sclk 107.49 to 124.80 MHz, against 74.25, 74.25 and 55.69; 81,347 SDF hold endpoints met on every seed (worst 0.32 ns) | same |
| Release report | passes: A seed 3 and seeds 1, 2, 4, B seed 1 and seeds 2, 3, 4 meet every target | same |
| Annealing refinement of B | every B seed of the layouts of this release finishes it; on the netlist of f8d422e seed 1 finished in 713 s with rectangular halves, where it had stayed at pass 10 until the limit | same, and `runs/pnr-b.rst` |
| SPI decode on `osc` | out of context 144 to 153 MHz against 99 (106 to 113 before); in the layout `osc` meets on every seed | `flow/ooc/host.sh`, `runs/host-ooc.rst` |
| Clock crossings and I/O registers | every crossing within its routed bound on every seed, every video and sensor pin on its I/O register | layout of 99f13ec |
| Shell as released | A's seed 3 and B's seed 1 identical to the record of release 1.0 apart from the digests of the five repaired shell files; `runs/shell-release-1.2.2.json` written from the same seeds by `make shell-record` | layout of 99f13ec, report and record at d2906d2 |
| Release report before the repair | fails on A's seed 1 (core 72.9 MHz) and B's committed seed on the layout of release 1.2.1 | `runs/release-1.2.2.rst` |
| Full frames in Verilator | 10 of 10 pass in A and B, latency 19.236 to 19.237 lines in A and 19.229 in B, video back 1.01 and 1.02 frames after a clock loss, headlight change 1.64 (A) and 1.65 codes (B) against 2.0 | `make -k -j6 full` on a clean clone of e2446cb |
| Long short runs | `make tb-long`: 6 of 6 pass | same run |
| Tunnel settling (specification, 36 frames) and headlight bound over frames 1 to 47 | 33 frames after the step in A and on B's camera 0; B's camera 1 largest change 1.65 codes against 2.0; every pixel of 48 full frames matches the model in A and on both ports of B; B's apart figures met; `CORE_LATENCY` 97 (A) and 127 (B) on every frame | `make tb-tunnel` alone on a clean clone of b53baba (`runs/tb-full.rst`, Tunnel run of b53baba) |
| Short-frame top-level testbench, line coverage | 94 of 94 short runs pass, 98.0 % of `rtl/` lines (2,175 of 2,219), `tb_spi` worst MISO setup slack 29.2 ns | `make tb-coverage` on a clean clone of f67ba79 |
| Gate level | smoke runs and the Icarus four-state run after reset pass in A and B | `make gate-smoke gate-reset`, same clone |
| Growth of the statistics and key units | A +44 LUTs (1,056), B +75 (2,076), no block RAM or multiplier added | `make units` on the layout's synthesis |
| CI | `.ci/run` with an empty HOME passed in 10 min 30 s beside the two tunnel simulations (94 short runs, no known miss, 20 unit benches, 7 fault rows caught, 5 listed as not building) | clean clone of b53baba; 17 min 34 s on d2906d2 beside two tunnel simulations |

### Open

| Item | Best figure | Limit |
|---|---|---|
| A's routing time | A's seeds routed in 22 to 86 minutes, seed 2 fourteen minutes before the 100-minute limit | router1's time varies sevenfold between seeds of one netlist; cause not found |

## Release 1.2.1 status

Release 1.2.1 repairs two defects in the receiver's crossings into `core`
and adds no feature. Its RTL is that of 6068a00, and f8d422e and the later
commits add the flow's compare of repaired shell files, tests and records
but no RTL change:

- Each side of every gray-pointer FIFO takes the other side's reset through
  its reset synchronizer and two more flops of its own clock, so the stop
  reaches the pointer enables on a clock edge. A core reset alone could
  otherwise tear the receive FIFO's write pointer and leave the camera black
  until a receiver reset.
- Every event crossing (`sync_toggle`) carries a two-bit gray count instead
  of a toggle, so two events between two destination edges count once and
  never cancel. In A two code errors one `rx_sclk` clock apart could count
  zero.
- The row sequencer counts the underflow of a step that a receiver hold cuts
  whichever of the restart and the emptied FIFO arrives first, because the
  stop flag now races the restart's synchronizer.
- The port timing generator registers its column compares, which the first
  layout of the repair needed for A's `pix`.

No ECO or metal patch was made, so no such script stays in the tree. The
layout was made three times (`runs/pnr-a.rst`, Receiver crossing repair);
the third change, a registered FIFO status (6546113), took A's `pix` below
target on every seed and was reverted (f8d422e). The figures below come from
the layout of the final RTL: A's four seeds from a clean clone of 6068a00,
B's four seeds in the same checkout moved to f8d422e (same RTL), judged
together by the report command of `make full-report`
(`runs/release-1.2.1.rst`). The shell's regions and I/O
cells are those of release 1.0, and the record of release 1.2.1
(`runs/shell-release-1.2.1.json`) holds the new digests of the four repaired
shell files.

### Met

| Item | Figure | Run |
|---|---|---|
| A: every clock and hold on the committed seed and two others | seeds 2, 3 and 4 meet; committed seed 3: core 76.99, osc 107.24, pix 158.63, rx_sclk 132.91 MHz against 74.25, 74.25, 148.5 and 111.38; seeds 2 and 4 core 85.96 and 77.36, pix 156.37 and 163.24 MHz; 55,550 SDF hold endpoints met on every seed of A (worst 0.36 ns) | layout of 6068a00 |
| Clock crossings and I/O registers | every crossing of the clock and reset plan within its routed bound on every routed seed (A's four, B's seed 2), the four event counts against the shorter period (worst 1.32 ns against 8.98 ns in A); every video and sensor pin on its I/O register | same |
| Shell as released | `flow/shell_record.py compare` finds A's seed 3 and B's seed 2 identical to the record of release 1.0 apart from the digests of the four repaired shell files, which it notes; `runs/shell-release-1.2.1.json` is written from the same seeds, since B's committed seed has no routed design | same |
| Receive FIFO stop | `fifo_fast_write` and `fifo_slow_write` (`make unit-test`) sweep each side's reset over the other side's clock period, 800 resets per run: no output change between edges, no lost, repeated or stale word; 800 changes between edges on each bench with the FIFO of 3b88cd8 | `make unit-test`, `.ci/run` on a clean clone of f8d422e |
| Code errors one `rx_sclk` clock apart | `tb_sync_err_apart`: `SYNC_ERR0` reads 1 or 2 after each of eight damaged lines in A and 2 in B; A read 0 on three lines of eight on 3b88cd8 | same run |
| Short-frame top-level testbench, both variants | 94 of 94 short runs pass (46 in A, 48 in B), no known miss | same run, and `--all-short` on 6068a00 |
| Full frames in Verilator | `tb_full`, `tb_full_clock_loss`, `tb_full_sequence` and both `tb_stall_frame` cases: 10 of 10 pass in A and B, latency 19.236 to 19.237 lines in A and 19.229 in B, video back 1.01 and 1.02 frames after a clock loss, headlight change 1.64 (A) and 1.65 codes (B) against 2.0 | clean clone of f8d422e |
| Four-state run after reset | the Icarus four-state run shows no unknown control output in A and B | `make gate-reset` on the RTL of 6068a00 |
| Growth of the statistics and key units (a tenth of release 1.0) | A +43 LUTs (1,055), B +77 (2,078), no block RAM or multiplier added | `make units` on the layout's synthesis |
| CI | `.ci/run` with an empty HOME passed in 30 min 24 s beside B's place and route and five full-size simulations (11 min 17 s alone on 1d205d3) | clean clone of f8d422e |

### Open

| Item | Best figure | Limit |
|---|---|---|
| A: every clock and hold on all four seeds | three seeds of four in each of three layouts; on the final RTL seed 1 misses core at 72.85 MHz | the receive FIFO's read handshake crosses the device twice in one core clock (read port in the receiver strip, row sequencer's take in the core); three attempts in `runs/pnr-a.rst` (the first layout, the registered column compares, the registered FIFO status, reverted because it took pix below target on every seed) |
| B: every clock and hold on the committed seed and two others | no seed of four on the repaired RTL: seed 2 routes with core 85.43 MHz but osc 69.17 MHz; seeds 1, 3 and 4 reach the 100-minute limit in placement | seeds 1, 3 and 4 stay in nextpnr's annealing refinement on the non-rectangular regions until the 100-minute limit, and seed 2 misses osc on the SPI decode into the register file (`runs/pnr-b.rst`, Receiver crossing repair); B met on one seed of four on release 1.2 |
| Full-size and other runs not repeated on the repaired RTL | `tb_full_tunnel`, `make tb-long`, `make tb-coverage` and `make gate-smoke` were not run on it; their figures in Release 1.2 status are of the release 1.2 RTL | time: three layouts of the repair were run, and the tunnel cases alone take about 3 h 13 min for B |

## Release 1.2 status

Release 1.2 is commit ad77057, with two targets missed after three attempts
each (Open, below). Its RTL, testbench and flow are those of 70ca987, and it
adds the records of the release run and the shell record of release 1.2.
The later commits change records and documents, and 30785a9 makes the
release report's recipe run the shell compare also after a failed report.
The release run is `make -k -j6 full` on a clean clone of 70ca987 with an
empty build folder. It was stopped after about 2 h 43 min, when the
machine was shut down, with `tb_full_tunnel` unfinished, and the tunnel
cases were then run alone by `make tb-tunnel` on a clean clone of ad77057,
whose RTL, testbench and flow are those of 70ca987. The runs are recorded in
`runs/release-1.2.rst`, `runs/tb-full.rst`, `runs/pnr-a.rst` and
`runs/pnr-b.rst`. Every figure below comes from the release run unless a row
names another.

### Met

| Item | Figure | Run |
|---|---|---|
| A: every clock and hold on all four seeds | committed seed 3: core 79.4, osc 105.0, pix 158.1, rx_sclk 126.6 MHz against 74.25, 74.25, 148.5 and 111.38; the other seeds core 79.1 to 79.6, pix 150.5 to 155.1 MHz; 55,509 SDF hold endpoints met on every seed (worst 0.32 ns); four bitstreams packed | release run |
| B: every clock and hold on the committed seed | seed 1: core 77.0, osc 83.8, rx_sclk 122.7 and 119.4 MHz against 74.25, 74.25 and 55.69 (B's own rates); 81,259 SDF hold endpoints met (worst 0.32 ns); packed | release run |
| Clock crossings and I/O registers | every crossing of the Clock and reset plan within its routed bound (B against its own periods), every video and sensor pin on its I/O register, on every routed seed | release run |
| Shell as released | `flow/shell_record.py compare` finds A's seed 3 and B's seed 1 identical to the records of releases 1.0 and 1.1 (run by hand on the release run's routed designs, since the failed report ended its recipe before the compare, which 30785a9 changes); `runs/shell-release-1.2.json` is written from the same seeds | release run |
| Full frames in Verilator | `tb_full`, `tb_full_clock_loss`, `tb_full_sequence` and both `tb_stall_frame` cases pass in A and B (10 of 10), latency 19.237 lines in A and 19.229 in B, video back 1.01 and 1.02 frames after a clock loss | release run |
| Headlight bound on the RTL (specification, 2.0 codes) | largest frame-to-frame change of the background's mean output code 1.64 codes (A) and 1.65 codes (B) over frames 5 to 13 of the sequence; 1.65 codes on B's camera 1 over frames 1 to 47 | `tb_full_sequence`, release run; `tb_full_tunnel`, tunnel run |
| Tunnel settling on the RTL (specification, 36 frames) | 33 frames after the step in A and on B's camera 0, over frames 1 to 47, as in the model study; every pixel of 48 full frames matches the model in A and on both ports of B; B's apart figures show each camera's picture moving while the other's stays nearly still | `make tb-tunnel` alone on a clean clone of ad77057 (RTL, testbench and flow of 70ca987), the tunnel run |
| Bring-up at the ports | the host brings the link up from RESET_N through XCLR, the sensor's I2C set-up and read-back, the geometry under CORE_RESET and the delay search to the first frame without FLAG, by SPI alone; `tb_bringup_low`, `_middle`, `_high`, `_clock_stop` and `_no_clean` pass in A and B with every chosen setting within 8 taps of the best reachable | `make tb-short` and `make tb-long`, release run for the long ones |
| Lane skew, sensor I2C, clock loss | `tb_lane_skew` (44 bit periods) and `tb_lane_skew_over` (48), `tb_i2c_registers` (register writes and reads, a refused address, XCLR), `tb_clock_loss_overlap` and `tb_clock_loss_apart` (B) and `tb_commit_clock_loss` pass in A and B | `.ci/run` on a clean clone of ad77057 |
| Settings copies and core latency | `tb_commit_all` and `tb_commit_all_late` compare every register 0x20 to 0x33 committed between two frames from the first pixel; every run measures `CORE_LATENCY` 97 in A and 127 in B, and the ports are built with it | same run |
| Short-frame top-level testbench, both variants | 92 of 92 short runs pass (45 in A, 47 in B), no known miss; `make tb-long` 6 of 6 | `.ci/run` on a clean clone of ad77057, release run |
| Line coverage of `rtl/` by the short cases | 98.0 % (2,163 of 2,207 lines), 90 % needed | `make tb-coverage` on a clean clone of 30785a9 (RTL of 70ca987) |
| Fault table | 7 rows caught, 5 listed as not building (M001, M005, M007, M009, M010), none counted as caught without building | `make mutants` in `.ci/run`, ad77057 and 1d205d3 |
| Gate-level smoke test and four-state run after reset | `tb_scenes` matches the model on every pixel of the synthesized netlists of A and B; the Icarus four-state run after reset shows no unknown control output in A and B | `make gate-smoke`, `make gate-reset` on a clean clone of 30785a9 (RTL of 70ca987) |
| Growth of the statistics and key units (a tenth of release 1.0) | A +40 LUTs (1,052 against 1,012, allowance 101), B +83 (2,084 against 2,001, allowance 200), no block RAM or multiplier added | `make units`, release run |
| Resources | A 38,144 LUT4 equivalents, 115 block RAMs, 72 multipliers; B 45,747, 168 and 72 | release run |
| PSNR of the model against the float reference | mean 47.32 dB, worst scene 44.42 dB at 1080p, 46.79 and 44.18 dB at 720p (target 35 and 32) | `runs/psnr.rst`, model unchanged |
| Pinout | 81 ports on 91 balls, checked against the Trellis package database, each variant's clocks against its own clock file | `flow/pinout.py` in `make lint` |

### Open

| Item | Best figure | Limit |
|---|---|---|
| B: every clock and hold on the committed seed and two other seeds of four | one seed of four on the release RTL (seed 1 of the release floorplan, seed 3 with the halves stopped at row 83); on the release 1.1 RTL at B's own rates seeds 2, 3 and 4 met | routing demand in the colour units and surround bank of whichever half the placement packs tighter; three attempts on release 1.2 (per-unit copies, halves over the whole host band, halves over the band's sides) in `runs/pnr-b.rst`, Release 1.2 |
| `make full` about as long as B's place and route | B's place and route took about 1 h 50 min with three seeds at the 100-minute limit, while B's tunnel case took 3 h 13 min of simulation in the tunnel run and about 4 hours beside the rest of the release run | Verilator's scheduler per event of the bit-level LVDS stimulus; the IDDRX2F window model (about a quarter of B's full-size simulation time) and the bring-up host slow it against release 1.1; the case cannot be split; three attempts (six jobs longest first, `--threads 2`, a window model without a delay per edge) in `runs/tb-full.rst`, Length of the full-size runs |

## Release 1.1 status

Release 1.1 is commit b698628. Its RTL and flow are those of 1a2a94e, whose
last change held A's pipeline below block RAM row 22. The release run is
`make -k -j3 full` on a clean clone of b698628 with an empty build folder
(107 min 46 s), recorded in `runs/release-1.1.rst`, `runs/pnr-a.rst` and
`runs/pnr-b.rst`. Every figure below comes from that run unless a row names
another.

### Met

| Item | Figure | Run |
|---|---|---|
| A: every clock and hold, release mode | all four seeds meet; committed seed 3: core 82.4, osc 104.8, pix 158.9, rx_sclk 136.1 MHz against 74.25, 74.25, 148.5 and 111.38; the other seeds pix 162.2 to 171.1 MHz, core 79.0 to 85.1 MHz; 53,724 SDF hold endpoints met on every seed (worst 0.36 ns); four bitstreams packed | release run |
| B: every clock and hold, release mode | committed seed 2: core 80.5, osc 85.2, rx_sclk 125.4 and 123.4 MHz; seed 4: core 79.6, osc 85.9, rx_sclk 132.6 and 112.2 MHz; 78,953 SDF hold endpoints met (worst 0.32 ns); both packed | release run |
| Clock crossings and I/O registers | every crossing of the Clock and reset plan within its routed bound, every video and sensor pin on its I/O register, on every routed seed | release run |
| Shell as released | `flow/shell_record.py compare` finds A's seed 3 and B's seed 2 identical to `runs/shell-release-1.0.json` (I/O and clock cell sites, shell regions, digests of `rtl/shell/` and the LPF); `runs/shell-release-1.1.json` is written from the same seeds | release run |
| Full frames in Verilator | `tb_full`, `tb_full_clock_loss`, `tb_full_sequence` and both `tb_stall_frame` cases pass in A and B (10 of 10), latency 19.236 lines in A and 19.226 in B, video back 1.01 and 1.02 frames after a clock loss | release run |
| Headlight bound on the RTL (specification, 2.0 codes) | largest frame-to-frame change of the background's mean output code 1.64 codes (A) and 1.65 codes (B) over frames 5 to 13 of the sequence | `tb_full_sequence`, release run |
| Tunnel settling on the RTL (specification, 36 frames) | 33 frames after the step in A and on both cameras of B, as in the model study; every pixel of 48 full frames matches the model | `make tb-tunnel` in a checkout of 09a5f8f (RTL of the release commit), outside the release run |
| Growth of the statistics and key units (a tenth of release 1.0) | A +39 LUTs (1,051 against 1,012, allowance 101), B +74 (2,075 against 2,001, allowance 200), no block RAM or multiplier added | `make units`, release run |
| Resources | A 37,876 LUTs, 115 block RAMs, 72 multipliers; B 45,166 LUTs, 168 block RAMs, 72 multipliers | release run |
| Short-frame top-level testbench, both variants | 70 of 70 short cases pass in A and B, no known miss | `.ci/run` on a clean clone of 44a81f6 |
| Line coverage of `rtl/` by the short cases | 96.2 % (2,101 of 2,185 lines), 90 % needed | `make tb-coverage`, clean clone of b698628 |
| Fault table | 7 of 7 rows caught; M006 and M007 lie in the smoothed mean | `make mutants` in `.ci/run`, 44a81f6 |
| Gate-level smoke test and four-state run after reset | `tb_scenes` matches the model on every pixel of the synthesized netlists of A and B; the Icarus four-state run after reset shows no unknown control output in A and B | `make gate-smoke`, `make gate-reset`, clean clone of b698628 |
| PSNR of the model against the float reference | mean 47.32 dB, worst scene 44.42 dB at 1080p, 46.79 and 44.18 dB at 720p (target 35 and 32), and the last frame of each sequence | `runs/psnr.rst`, `runs/smoothing.rst` |
| Pinout | 81 ports on 91 balls, checked against the Trellis package database | `flow/pinout.py` in `make lint` |

### Open

| Item | Best figure | Limit |
|---|---|---|
| B's seeds 1 and 3 (not needed by the rule) | seed 1 stopped by the 100-minute limit with router2 overuse rising after 1,775 wires at iteration 18; seed 3 routed, rx_sclk 0 at 110.4 MHz against 111.38 | routing demand in the middle of the device where both pipelines meet (`runs/pnr-b.rst`) |

## Release 1.0 status

Release 1.0 is commit eb86b6c. Its release run (`make -k -j3 full` from a
clean clone, build folder empty) is recorded in `runs/pnr-a.rst` and
`runs/pnr-b.rst`. The later commits up to this one change the gate-level
testbench wrapper, the documents and the records, not the RTL or the flow.
The RTL of release 1.0 is that of 8a2c78c. The figures of this section are
those of release 1.0 and are kept as its record.

### Met

| Item | Figure | Run |
|---|---|---|
| PSNR of the model against the float reference | mean 47.32 dB, worst scene 44.42 dB at 1080p, 46.79 and 44.18 dB at 720p (target 35 and 32) | `runs/psnr.rst`, 445c33f |
| Short-frame top-level testbench, both variants | 58 passed, no known miss | `make tb-coverage`, clean clone of 8a2c78c |
| Line coverage of `rtl/` by the short cases | 96.1 % (2,080 of 2,164 lines) | same run |
| Full frames in Verilator | `tb_full`, `tb_full_clock_loss` and both `tb_stall_frame` cases pass in A and B, latency 19.236 lines in A and 19.226 in B | release run, eb86b6c |
| Gate-level smoke test on both synthesized netlists | `tb_scenes` matches the model on every pixel in A and B | `make gate-smoke` (run_gate.py on the netlists of 8a2c78c), ba32116 |
| Icarus four-state run after reset | no unknown control output in A and B | `make gate-reset`, clean clone of 8a2c78c |
| A: every clock and hold, release mode | all four seeds meet; committed seed 3: core 89.3, osc 105.4, pix 166.6, rx_sclk 140.5 MHz against 74.25, 74.25, 148.5 and 111.38; 53,658 SDF hold endpoints met (worst 0.36 ns); every crossing and I/O register met; four bitstreams packed | release run, eb86b6c |
| Shell as released | sites of 121 (A) and 156 (B) shell I/O and clock cells, the five shell regions and the digests of `rtl/shell/` and the LPF in `runs/shell-release-1.0.json` | A from the release run, B from the channel trial (see Open) |
| Pinout | 81 ports on 91 balls, checked against the Trellis package database | `flow/pinout.py` |
| Fault injection | 5 of 5 planted faults caught, one in the LPF | `make mutants` |
| Resources | A 37,801 LUTs, 115 block RAMs, 72 multipliers; B 45,173 LUTs, 168 block RAMs, 72 multipliers (B under its LUT estimate now) | `make units`, release run |

### Open

| Item | Best figure | Limit |
|---|---|---|
| B: every clock on the committed seed and one other | no seed of the release run routed (lowest overuse 2,242 wires, seed 4); a trial with seven free columns between the halves routed seed 1 with core 72.2 and osc 69.7 MHz against 74.25 | routing demand where both pipelines meet at the top middle of the device; seven placement, floorplan and netlist attempts in `runs/pnr-b.rst` |

## Known issues

- B's layout rests on binding its colour units' multipliers to rows: the
  luminance unit's to row 58, the output unit's to rows 34 to 58. Left
  free, they crowded row 34 and one seed of four routed; held on row 10,
  the output unit's product paths missed `core` on three seeds of four; two
  other row choices were tried and not kept (`runs/pnr-b.rst`, Colour
  products off multiplier row 34). Only the multipliers are bound, and the
  units' logic follows them through the placer's wire cost.
- B's seed 3 meets `core` by 0.01 ns (74.28 MHz): the luminance unit's
  product path from `cm_mant` to its multiplier and back crosses 25 columns
  through congested routing (10.00 of 13.46 ns in routing). The committed
  seed 1 and seeds 2 and 4 keep 2.9 to 7.2 MHz.
- B's committed seed moved from 2 to 1 in release 1.2, chosen after seed 1
  was seen to route, and stays 1.
- nextpnr 0.11.1's annealing refinement can hang on a region that is not a
  rectangle: a swap moves the displaced cell without testing its region, and
  that cell's later draws stay near its site. The floorplan therefore uses
  rectangles only, and a flow test fails on any site added to a region
  (`runs/pnr-b.rst`, Refinement with rectangular halves).
- B's floorplan binds only the RTL-named cells to its halves, as at 3cf7bc7.
  The neighbour binding and the link regions are off, because no seed of
  twelve routed with them on the smoothed key RTL. The host band rule was
  tried again in release 1.2.2 and left B's router2 with overuse in the
  band's middle on every seed, so it is off too (`runs/pnr-b.rst`).
- A's router1 took 11 to 72 minutes per seed on one netlist in the final
  layout of release 1.2.2 (22 to 86 minutes per seed in all), seed 2 ending
  14 minutes before the 100-minute limit; in the first layout, beside B's
  place and route, seed 2 ended four minutes before it. The cause was not
  found, and a loaded machine can push a seed over the limit.
- LUT and block RAM use against the customer's estimates: A 115 block RAMs
  against 112, B 168 against 110 (below the limit of 170); `make units`
  prints the table.
- At gate level the smoke test leaves out the checks that read nets synthesis
  removes (test plan, Not covered yet).
- Fault-table rows M001, M005, M007, M009 and M010 do not build (nextpnr,
  `read_slang` or Verilator refuses them) and are listed as not building.
  M008, M011 and M012 replace them and are caught. An RTL row is read by
  `read_slang` but not synthesized in its build, and the constraint rows
  build on a stand-in design, so M011 is the only live constraint row (test
  plan, Fault injection).
- `make full` runs `tb_full_tunnel`, whose 48 full frames took about
  3.6 min each in B alone in release 1.2, 4.5 min alone and 5 to 7 min
  beside place and route on the machine of release 1.2.2, so `make full`
  needs 4 to 6 hours, longer than B's place
  and route (about 40 minutes per seed in release 1.2.2). The runner's
  limit for a full-size run is 25,000 s.
  The release run of 70ca987 was stopped by the machine's shutdown before
  the tunnel case ended, and the tunnel figures of release 1.2 come from
  `make tb-tunnel` on a clean clone of ad77057 with the same RTL, testbench
  and flow. The testbench of release 1.2 simulates B about 1.7 times slower
  than that of release 1.1 (213 against 128 s per frame side by side); the
  IDDRX2F window model and the bring-up host account for most of it
  (`runs/tb-full.rst`, Length of the full-size runs).
- In A the headlight bound on the RTL is taken over frames 5 to 13 only, and
  frames 14 to 47 of the headlight sequence rest on the model study. The
  tunnel frames after frame 47 rest on the model study in both variants.
- The compare against the shell records of releases 1.0 and 1.1 reads the
  pin file of commit 7d78964 from git history, so it fails in a shallow
  clone.
- The bring-up cases run at the short geometry only, and no case gives a
  sensor NACK or a wrong read-back during the bring-up. The I2C master
  cannot send a stop alone, so a refused transaction ends with one more
  byte that carries the stop (interface specification, Sensor register
  access).
- A sensor clock stopped in mid-frame of a short frame counts one sync
  error (test plan). The thresholds of the apart figure of B's tunnel case
  (1 code, 5 times) were set by the case, not by the specification, and
  `tb_commit_all_late`'s margin was seen at one SPI phase only.
- With both sensors starting at the same instant, a scratch run of B never
  released receiver 1. This was not examined (test plan, Not covered yet).
- The core DCCAs take the global line sites next to the core clock buffer;
  the floorplan puts the shell's buffers back on their released sites by a
  table of those sites.
- `/usr/bin/verilator` (5.032) is older than the one on PATH and fails to
  build the RTL; the runners use the one on PATH.
