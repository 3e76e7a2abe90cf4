# Local tone mapping for HDR cameras on the ECP5-85

One SystemVerilog source builds two images for the Lattice LFE5U-85F (speed
grade 8, CABGA381):

- A: one 1080p60 sensor, two pixels per 74.25 MHz core clock, one 148.5 MHz
  video port.
- B: two 720p60 sensors, one pixel per clock each, two 74.25 MHz video ports.

The pipeline is the photographic local operator with shift-add surrounds,
described in `doc/specification.rst`. Ports, pins and registers are in
`doc/interface.rst`, and the review findings with their coverage in
`doc/design_review.rst`.

## Test command

```
make test
```

It lints the RTL, runs the model tests, the unit testbenches and the
short-frame top-level testbench of both variants, synthesizes and packs both
images, and runs the fault-injection check. `.ci/run` installs what it needs
and calls it.

Full-size runs, outside CI (full frames in Verilator, nextpnr on four seeds
for A and B, ecppack):

```
make full
```

The PSNR check of the model against the floating-point reference at full
size is `make psnr`.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table, test plan |
| `model/` | bit-exact model, float reference, PSNR check |
| `rtl/` | design (`core/` pixel path, `shell/` receivers, ports, host, `top/`) |
| `rtl/gen/` | generated surround weights |
| `tb/` | cell models, unit and top-level testbenches |
| `tests/` | model tests, generated cases |
| `flow/` | synthesis, place and route, floorplan, pinout check |
| `runs/` | records of runs that decided something |

## Status

This section is kept current with every landing.
