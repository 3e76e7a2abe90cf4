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
A run of `.ci/run` on a clean clone of 88b4cd1, with an empty HOME and an
empty build folder, passed in 7 min 42 s. The same run on a6bfecd failed in
the floorplan check of `make pack`, which 88b4cd1 fixed.

Full-size runs, outside CI (full frames in Verilator, nextpnr on four seeds
for A and B, ecppack, the report that fails unless the committed seed and one
other seed of each variant meet every clock and hold, the shell record of
the release and the per-unit resource table):

```
make full
```

Other targets outside CI: `make tb-coverage`, `make gate-smoke`, `make
gate-reset`, `make units` and `make smoothing-study`.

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

## Status of main

Main carries the release 1.1 work: the smoothed frame key (K = 3), the
registered rounding of the key unit, the core's row hold after a receiver
hold, each pipeline's core reset on a global line, and B's floorplan back to
the binding of 3cf7bc7. The figures below come from `make -k -j3 full` on a
clean clone of ea30271 with an empty build folder (the full run, recorded in
`runs/pnr-a.rst` and `runs/pnr-b.rst`), unless a row
names another run. Later commits change only tests, records and documents.

Release 1.1 is not made. B meets its release rule on this run (committed
seed 2 and seed 4), but A's committed seed 3 misses the 148.5 MHz port clock
by 6 ps, so the release report fails A.

### Met

| Item | Figure | Run |
|---|---|---|
| Smoothed key against the bit-exact model, short frames | 70 short cases pass in A and B, six multi-frame key cases among them; no known miss | `run_case.py --all-short`, RTL of 9aee7cf |
| Line coverage of `rtl/` by the short cases | 96.2 % (2,101 of 2,185 lines) | `make tb-coverage`, RTL of 6a874f2 |
| Full frames in Verilator | `tb_full`, `tb_full_clock_loss`, `tb_full_sequence` and both `tb_stall_frame` cases pass in A and B, latency 19.236 lines in A and 19.226 in B | full run, ea30271 |
| Headlight bound on the RTL (specification, 2.0 codes) | largest frame-to-frame change of the background's mean output code 1.64 codes (A) and 1.65 codes (B) over frames 5 to 13 of the sequence | `tb_full_sequence`, full run |
| Growth of the statistics and key units (a tenth of release 1.0) | A +39 LUTs (1,051 against 1,012, allowance 101), B +74 (2,075 against 2,001, allowance 200), no block RAM or multiplier added | `make units`, full run |
| Fault table | 7 of 7 rows caught; M006 and M007 lie in the smoothed mean | `make mutants`, RTL of ea30271 |
| Gate-level smoke test and four-state run after reset | pass in A and B | `make gate-smoke`, `make gate-reset`, RTL of 9aee7cf |
| B: every clock and hold, release mode | committed seed 2: core 80.5, osc 85.2, rx_sclk 125.4 and 123.4 MHz; seed 4: core 79.6, osc 85.9, rx_sclk 132.6 and 112.2 MHz; 78,953 SDF hold endpoints met (worst 0.32 ns); every crossing and I/O register met; both packed | full run, ea30271 |
| A: seeds 1 and 4, every clock and hold | seed 1: core 77.4, osc 106.4, pix 148.8, rx_sclk 147.5 MHz; seed 4: core 92.7, osc 98.6, pix 160.4, rx_sclk 120.8 MHz; 53,724 SDF hold endpoints met on every seed | full run, ea30271 |
| Shell as released | A's seed 3 and B's seeds 2 and 4 equal `runs/shell-release-1.0.json` (I/O and clock cell sites, shell regions, digests of `rtl/shell/` and the LPF) | `flow/shell_record.py compare`, full run |
| Resources | A 37,876 LUTs, 115 block RAMs, 72 multipliers; B 45,166 LUTs, 168 block RAMs, 72 multipliers | full run |
| PSNR of the model against the float reference | mean 47.32 dB, worst scene 44.42 dB at 1080p, 46.79 and 44.18 dB at 720p (target 35 and 32), and the last frame of each sequence | `runs/psnr.rst`, `runs/smoothing.rst` |

### Open

| Item | Best figure | Limit |
|---|---|---|
| A: committed seed 3 | pix 148.4 MHz against 148.5 (6 ps); seed 2 misses pix at 143.4 | port FIFO read address from the pins to the block RAM in row 22 (5.09 ns of routing), shell logic; a floorplan rule is the next step (`runs/pnr-a.rst`) |
| Release 1.1 | not made | A above; B's seed 3 misses rx_sclk 0 by 0.08 ns and seed 1 did not route (neither is needed by the rule) |
| Tunnel settling (specification, 36 frames) on the RTL | checked on the model only; on the RTL, camera 1 of `tb_full_sequence` follows the model over frames 4 to 13 | 48 full frames take about 2 h in Verilator |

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

- A's committed seed misses the port clock by 6 ps (see Open). Seeds 1 and 4
  of the same run meet and were packed.
- B's floorplan binds only the RTL-named cells to its halves, as at 3cf7bc7.
  The neighbour binding, the link regions and the host band rule are off,
  because no seed of twelve routed with them on the smoothed key RTL. The
  trials cannot tell which rule did the harm (`runs/pnr-b.rst`).
- B's routed seeds that miss do so on routing in the congested middle of the
  device: camera 0's colour decompanding (knee compare, segment choice,
  offset, up to 13.85 ns) and the SPI decode spread out of the host band
  (trial of 9aee7cf). A register after the segment choice is the RTL step
  that would remove the first.
- LUT and block RAM use against the customer's estimates: A 115 block RAMs
  against 112, B 168 against 110 (below the limit of 170); `make units`
  prints the table.
- At gate level the smoke test leaves out the checks that read nets synthesis
  removes (test plan, Not covered yet).
- Fault-table row M007 (`1'b10` in the smoothed mean) is caught only because
  Verilator refuses to build it, not by a comparison.
- The tunnel settling of 36 frames is checked on the model only, and the
  headlight bound on the RTL over frames 5 to 13 only.
- The core DCCAs take the global line sites next to the core clock buffer;
  the floorplan puts the shell's buffers back on their released sites by a
  table of those sites.
- `/usr/bin/verilator` (5.032) is older than the one on PATH and fails to
  build the RTL; the runners use the one on PATH.
