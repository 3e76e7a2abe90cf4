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
check. `.ci/run` installs what it needs and calls it. Place and route in this
target allows failing timing, because it only has to prove that both images
pack; closure is judged by the release run.

Full-size runs, outside CI (full frames in Verilator, nextpnr on four seeds
for A and B, ecppack, and the report that fails unless the committed seed
and one other seed of each variant meet every clock and hold):

```
make full
```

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

## Status

Figures name the commit and run that made them. The synthesized RTL last
changed in f3f32b6 (B's split line store). 46daf4c adds a simulation-only
check to the raw store, and B's netlist from it equals that of a144fbe apart
from source line attributes. The other commits after f3f32b6 change only the
flow and the documents.

### Met

| Item | Figure | Run |
|---|---|---|
| PSNR of the model against the float reference, 1920x1080 | mean 47.32 dB, worst scene 44.42 dB (target 35 and 32), unchanged by the shared color matrix exponent of 8761a8b | `runs/psnr.rst`, 445c33f; `make psnr` on 8761a8b |
| PSNR, 1280x720 | mean 46.79 dB, worst scene 44.18 dB | as above |
| Model unit tests | 22 passed | `make model-test`, eb8a1ae |
| RTL unit testbenches | 16 passed (line store in both layouts against a row-delay model, surround bank of A and B, selection, compression, gamma, statistics and key, defect correction, raw store, color, luminance) | `make unit-test`, eb8a1ae |
| Short-frame top-level testbench, both variants, every pixel against the model | 45 passed, no known miss | `make tb-short`, eb8a1ae |
| Line coverage of `rtl/` by the short cases | 95.3 % | `make tb-coverage`, bdcd11b (not run since) |
| Fault injection | 5 of 5 planted faults caught, one of them in the LPF | `make mutants`, eb8a1ae |
| Gate-level smoke test on the synthesized netlist (`tb_scenes`) and Icarus four-state run after reset | both pass in A and B, each seen to fail on a planted error; netlists from the working tree between bdcd11b and 03ff51b, not run since; not in CI (30 to 45 min per variant) | `make gate-smoke`, `make gate-reset` |
| Pinout | 81 ports on 91 balls, checked against the Trellis package database | `flow/pinout.py` |
| Full frames in Verilator, every pixel against the model, with a clock loss | latency 19.236 lines (A, 9259ba2) and 19.226 (B, a144fbe), constant within 2 ns; video back 1.01 frames (A) and 1.02 (B) after the clock returns | `runs/tb-full.rst` |
| A: every clock after routing, committed seed 3 | core 94.6, rx_sclk 138.6, osc 105.7, pix 159.0 MHz against 74.25, 111.38, 74.25 and 148.5; seed 2 also meets (pix 152.6) | `runs/pnr-a.rst`, cb07538 |
| B placed, routed and packed | routed with router2 and one device half per pipeline, seed 1, 22 minutes | `runs/pnr-b.rst`, f3f32b6 |
| Gray pointer bits in the routed designs | A worst 1.31 ns against 6.73 ns, B worst 1.90 ns against 8.98 ns | `runs/pnr-a.rst`, `runs/pnr-b.rst` |
| Both images placed, routed and packed in CI | A seed 3, B seed 1, the same runs as the records above, since synthesis and nextpnr are deterministic | `make pack`, clean-clone rehearsal of a144fbe |

### Open

| Item | Best figure | Limit |
|---|---|---|
| B's core and osc clocks | 51.6 and 52.0 MHz against 74.25 (f3f32b6, seed 1) | logic that both pipelines derive from the static geometry, and the DELAYF load flip-flop of both receivers, is merged by synthesis and serves both halves of the device; a per-camera geometry copy did not route (`runs/pnr-b.rst`) |
| Release runs (four seeds per variant without failing timing) | not run | B's timing |
| Hold check | not analysed | this nextpnr runs no hold analysis, and the release report counts that as a miss |
| A seed 1 | did not finish routing | router1 slowed to 369 s per 1,000 arcs in congestion (`runs/pnr-a.rst`) |
| CI run time | 33 minutes in a rehearsal on a clean clone of a144fbe, against an aim of twenty minutes | synthesis (8 min) and place and route (22 min) of B, which run after each other |

## Known issues

- LUT use against the customer's estimates (43,500 in A, 46,200 in B): after
  synthesis A has 37,828 LUT4 equivalents and B 48,135, so B is 1,900 over
  (resource budget of the specification). The second color reconstruction
  and B's rotated raw stores carry most of it.
- Block RAM use is 115 in A and 160 in B against the customer's 112 and 110,
  because of the raw store for the second color reconstruction and B's split
  line store (limit 170 in B).
- B misses its core and osc clocks (see Open).
- Hold is not analysed (see Open).
- The shell floorplan binds whole packer groups by instance name. Groups whose
  members belong to different regions stay unbound, which leaves some cells of
  receiver 1 outside its strip in B.
- Both video ports of B are placed on the left of the video strip, far from
  pipeline 1.
- The geometry bus crosses from `osc` into `core` and `pix` through logic. It
  is static and changes only while the core is held in reset. The held
  settings set is read by `core` through a handshake and is stable while a
  copy is pending.
- The gate-level runs were not repeated on the final RTL.
- Two serious findings of the review of the later plan changes are open: the
  port order of the raw store's late group in B, and a steering window
  narrower than the stall allowance plus drift (R16 and R17 in the review
  table).
- `/usr/bin/verilator` (5.032) is older than the one on PATH and fails to
  build the RTL; the runners use the one on PATH.
