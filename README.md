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
for A and B, ecppack, and the report that fails on any missed clock):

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

Figures name the commit and run that made them. The RTL changed last in
the commit after bdcd11b (the forwarded clock's reset); results on bdcd11b
or earlier predate that change.

### Met

| Item | Figure | Run |
|---|---|---|
| PSNR of the model against the float reference, 1920x1080 | mean 47.32 dB, worst scene 44.42 dB (target 35 and 32) | `runs/psnr.rst`, 445c33f |
| PSNR, 1280x720 | mean 46.79 dB, worst scene 44.18 dB | `runs/psnr.rst`, 445c33f |
| Model unit tests | 22 passed | `make model-test` |
| RTL unit testbenches | 16 passed (line store in both layouts against a row-delay model, surround bank of A and B, selection, compression, gamma, statistics and key, defect correction, raw store, color, luminance) | `make unit-test` |
| Short-frame top-level testbench, both variants, every pixel against the model | 43 passed, 2 known misses (`tb_gaps` in A and B) | `make tb-short`, bdcd11b |
| Line coverage of `rtl/` by the short cases | 95.3 % | `make tb-coverage`, `doc/test_plan.rst` |
| Fault injection | 5 of 5 planted faults caught, one of them in the LPF | `make mutants`, `tests/cases/mutants.csv` |
| Gate-level smoke test on the synthesized netlist (`tb_scenes`) and Icarus four-state run after reset | both pass in A and B, each seen to fail on a planted error; netlists synthesized from the working tree between bdcd11b and 03ff51b; not in CI (30 to 45 min per variant) | `make gate-smoke`, `make gate-reset` |
| Pinout | 81 ports on 91 balls, checked against the Trellis package database | `flow/pinout.py` |
| Gray pointer bits in the routed A design | worst 1.53 ns against 8.98 ns, 1.38 ns against 6.73 ns | `runs/pnr-a.rst` |
| Full frames in Verilator, both variants, every pixel against the model, with a clock loss | latency 19.18 lines (A), 19.15 (B), constant within 100 ps; video back 1.01 frames (A) and 1.02 (B) after the clock returns | `runs/tb-full.rst`, bdcd11b |
| A: core, rx_sclk and osc clocks after routing | 97.8, 139.9 and 103.0 MHz against 74.25, 111.38 and 74.25 | `runs/pnr-a.rst`, bdcd11b |

### Open

| Item | Best figure | Limit |
|---|---|---|
| A's 148.5 MHz port clock | 122.4 MHz with the floorplan (bdcd11b), 142.1 MHz without it (6b2eb0a) | the supervisor's reset routed across the device to the forwarded clock's output register (now synchronized locally, not yet placed), then the frame-event arithmetic of the output generator (`runs/pnr-a.rst`) |
| B's timing closure | placement estimate core 54 MHz against 74.25 | routing at 73 % of the LUTs did not finish in this session (`runs/pnr-b.rst`) |
| B placed, routed and packed in CI | not in CI | B's routing outlasts a CI run, so it runs in `make full` only |
| Release runs (four seeds per variant without failing timing) | not run | timing not yet closed |
| Hold check | not run | this nextpnr reports no hold analysis |
| CI run time | 40 minutes in a rehearsal on a clean clone of 278eb63, against an aim of twenty minutes | synthesis and place and route of A |

## Known issues

- LUT use against the customer's estimates (43,500 in A, 46,200 in B): after
  synthesis A has 42,322 LUT4 equivalents and B 57,145, and nextpnr counts
  46,455 and 61,336 logic cells, so B is over in both counts and A in
  nextpnr's. The second color reconstruction, B's rotated raw stores and
  scale selection carry most of it (resource budget of the specification).
- Block RAM use is 115 in A and 144 in B against the customer's 112 and 110,
  because of the raw store for the second color reconstruction.
- A's pixel clock misses 148.5 MHz (see Open).
- B does not close timing and was not routed to completion (see Open).
- `tb_gaps` fails in both variants. It first ran once the sensor model parsed
  its gap lines; the port then reports steering and latency errors, and the
  cause is not yet found (`tests/cases/known_misses.txt`).
- The shell floorplan binds whole packer groups by instance name. Groups whose
  members belong to different regions stay unbound.
- The geometry bus crosses from `osc` into `core` and `pix` through logic. It
  is static and changes only while the core is held in reset. The held
  settings set is read by `core` through a handshake and is stable while a
  copy is pending.
- `/usr/bin/verilator` (5.032) is older than the one on PATH and fails to
  build the RTL; the runners use the one on PATH.
