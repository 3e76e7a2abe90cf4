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
A run of `.ci/run` on a clean clone of fdd544b, with an empty HOME and an
empty build folder, passed in 8 min 42 s (8 min 10 s on ba32116, the RTL of
release 1.0).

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

## Release 1.0 status

Release 1.0 is commit eb86b6c. Its release run (`make -k -j3 full` from a
clean clone, build folder empty) is recorded in `runs/pnr-a.rst` and
`runs/pnr-b.rst`. The later commits up to this one change the gate-level
testbench wrapper, the documents and the records, not the RTL or the flow.
The RTL of release 1.0 is that of 8a2c78c. The smoothed frame key of
release 1.1 exists in the specification and the model only.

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

## Since release 1.0

Commit fdd544b adds the smoothed frame key of release 1.1 to the RTL (K = 3,
`runs/smoothing-rtl.rst`). All short top-level cases pass against the model
at K = 3, six new multi-frame cases included, and the statistics and key
units grow by 64 LUTs in A and 109 in B against a tenth of 101 and 200. Place
and route, the full-size cases, coverage and the gate-level runs have not
been run on it, so the figures above remain those of release 1.0.

## Known issues

- B meets no clock target on a routed release seed (see Open). The failing
  paths of the one routed trial are the frame key's rounding chain (10.94 ns
  of routing) and the host's SPI write decode spread out of the host band.
  Release 1.0 of B therefore has no bitstream that meets timing.
- The shell record of B comes from the channel trial, because no release seed
  of B routed. Its shell regions and I/O cells are those of the release, and
  the compare of A's seeds 1, 2 and 4 against the record found no
  difference.
- LUT and block RAM use against the customer's estimates: A 115 block RAMs
  against 112, B 168 against 110 (below the limit of 170); `make units`
  prints the table.
- At gate level the smoke test leaves out the checks that read nets synthesis
  removes (test plan, Not covered yet).
- In the release run B's four seeds were stopped after about 57 minutes of
  rising overuse instead of at the flow's 100-minute limit.
- In B's `tb_rx_delay` the delay move damages words of frame 2 without
  dropping it, that frame closes its statistics with a mean the model does
  not reproduce, and with the smoothed key the difference reaches every later
  frame, so camera 0 skips frames 2 to 5 there. The specification does not
  yet say whether a damaged frame that is not dropped closes its statistics.
- `tb_key_reset_rx_blank` ends with 6,397 (A) and 13,309 (B) receive FIFO
  errors on camera 0 after a receiver reset in blanking. They are not
  checked, as in the other receiver reset cases, and their cause has not
  been looked at.
- `/usr/bin/verilator` (5.032) is older than the one on PATH and fails to
  build the RTL; the runners use the one on PATH.
