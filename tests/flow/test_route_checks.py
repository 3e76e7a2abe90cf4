import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import route_checks  # noqa: E402

CLOCKS = {
    "osc": ("$glbnet$osc_clk$TRELLIS_IO_IN", 74.25),
    "core": ("$glbnet$core_clk", 74.25),
    "pix": ("$glbnet$pix_clk", 148.5),
    "rx_sclk0": ("$glbnet$g_camera[0].g_live.u_rx.rx_sclk", 111.38),
}

# One crossing of A per plan row, with names as nextpnr writes them
CROSSINGS_A = [
    ("g_camera[0].g_live.u_rx.u_fifo.wr_gray[0]", "rx_sclk0", "g_camera[0].g_live.u_rx.u_fifo.u_wr_gray_sync.meta_TRELLIS_FF_Q", "M", "core", 1.2),
    ("g_camera[0].g_live.u_rx.u_fifo.rd_bin[4]", "core", "g_camera[0].g_live.u_rx.u_fifo.u_rd_gray_sync.meta_TRELLIS_FF_Q_4", "M", "rx_sclk0", 1.2),
    ("g_camera[0].g_live.u_rx.rx_rst", "rx_sclk0", "g_camera[0].g_live.u_rx.u_fifo.u_wr_down.meta_TRELLIS_FF_Q", "LSR", "core", 1.7),
    ("core_rst[0]", "core", "g_camera[0].g_live.u_rx.u_fifo.u_rd_down.meta_TRELLIS_FF_Q", "LSR", "rx_sclk0", 2.9),
    ("rx_hold[0]", "osc", "g_camera[0].g_live.u_rx.u_rx_rst.meta_TRELLIS_FF_Q", "LSR", "rx_sclk0", 1.2),
    ("g_camera[0].g_live.u_rx.u_sync_err.src_toggle", "rx_sclk0", "g_camera[0].g_live.u_rx.u_sync_err.u_sync.meta_TRELLIS_FF_Q", "M", "core", 0.9),
    ("g_camera[0].g_live.u_rx.u_overflow.src_toggle", "rx_sclk0", "g_camera[0].g_live.u_rx.u_overflow.u_sync.meta_TRELLIS_FF_Q", "M", "core", 1.2),
    ("g_camera[0].g_live.u_rx.aligned_rx", "rx_sclk0", "g_camera[0].g_live.u_rx.u_aligned.meta_TRELLIS_FF_Q", "M", "osc", 1.2),
    ("sclk_toggle[0]", "rx_sclk0", "g_monitor[0].u_monitor.u_sync.meta_TRELLIS_FF_Q", "M", "osc", 1.4),
    ("g_camera[0].g_live.u_rx.delay_move", "osc", "s0_d[3]$tr_io$IOL", "MOVE", "rx_sclk0", 3.2),
    ("load_request[0]", "osc", "g_camera[0].g_live.u_xfer.u_request.meta_TRELLIS_FF_Q", "M", "core", 1.3),
    ("held[169]", "osc", "g_camera[0].g_live.u_xfer.settings_TRELLIS_FF_Q_243", "M", "core", 2.4),
    ("g_camera[0].g_live.u_core.u_frame_stats.mean_valid_TRELLIS_FF_CE_Q_LUT4_C_Z[0]", "core", "flag_LUT4_A_Z_LUT4_B_TRELLIS_FF_Q", "DI", "osc", 4.5),
    ("g_camera[0].g_live.u_core.black_final_TRELLIS_FF_Q_DI[0]", "osc", "g_camera[0].g_live.u_core.black_final_TRELLIS_FF_Q", "DI", "core", 4.3),
    ("g_camera[0].g_live.u_video.u_timing.h_de_pre_TRELLIS_FF_Q_1_DI[3]", "osc", "g_camera[0].g_live.u_video.u_timing.h_de_pre_TRELLIS_FF_Q_3", "DI", "pix", 5.9),
    ("frame_count[0]", "core", "u_regs.u_counts.meta_TRELLIS_FF_Q_17", "M", "osc", 1.0),
    ("port_black[0]", "pix", "u_regs.u_levels.meta_TRELLIS_FF_Q_1", "M", "osc", 3.7),
    ("g_camera[0].g_live.u_video.u_fifo.wr_gray[7]", "core", "g_camera[0].g_live.u_video.u_fifo.u_wr_gray_sync.meta_TRELLIS_FF_Q_7", "M", "pix", 1.3),
    ("g_camera[0].g_live.u_video.u_fifo.rd_bin[9]", "pix", "g_camera[0].g_live.u_video.u_fifo.u_rd_gray_sync.meta_TRELLIS_FF_Q_9", "M", "core", 1.5),
    ("core_rst[0]", "core", "g_camera[0].g_live.u_video.u_fifo.u_wr_down.meta_TRELLIS_FF_Q", "LSR", "pix", 4.8),
    ("pix_rst", "pix", "g_camera[0].g_live.u_video.u_fifo.u_rd_down.meta_TRELLIS_FF_Q", "LSR", "core", 4.4),
    ("g_camera[0].g_live.u_video.u_frame_event.src_toggle", "core", "g_camera[0].g_live.u_video.u_frame_event.u_sync.meta_TRELLIS_FF_Q", "M", "pix", 1.0),
    ("g_camera[0].g_live.black", "core", "g_camera[0].g_live.u_video.u_black.meta_TRELLIS_FF_Q", "M", "pix", 2.0),
    ("g_camera[0].g_live.u_underrun.src_toggle", "pix", "g_camera[0].g_live.u_underrun.u_sync.meta_TRELLIS_FF_Q", "M", "core", 1.0),
    ("core_hold", "osc", "u_reset.g_core_rst[0].u_core_rst.meta_TRELLIS_FF_Q", "LSR", "core", 1.3),
    ("core_hold", "osc", "u_reset.u_pix_rst.meta_TRELLIS_FF_Q", "LSR", "pix", 1.1),
    ("u_reset.core_running", "core", "u_reset.u_core_running.meta_TRELLIS_FF_Q", "M", "osc", 1.3),
    ("reset_n_LUT4_D_Z", "pin", "u_reset.u_pin_rst.meta_TRELLIS_FF_Q", "LSR", "osc", 1.9),
    ("spi_sck$TRELLIS_IO_IN", "pin", "u_spi.u_pins.meta_TRELLIS_FF_Q", "M", "osc", 1.1),
    ("s1_scl$TRELLIS_IO_IN", "pin", "u_i2c.u_lines.meta_TRELLIS_FF_Q_3", "M", "osc", 7.8),
]


# B's clocks at its own rates, as nextpnr reports them
CLOCKS_B = {
    "osc": ("$glbnet$osc_clk$TRELLIS_IO_IN", 74.25),
    "core": ("$glbnet$core_clk", 74.25),
    "rx_sclk0": ("$glbnet$g_camera[0].g_live.u_rx.rx_sclk", 55.69),
    "rx_sclk1": ("$glbnet$g_camera[1].g_live.u_rx.rx_sclk", 55.69),
}


def event(clock):
    return "<async>" if clock == "pin" else f"posedge {dict(CLOCKS, **CLOCKS_B)[clock][0]}"


def net(name, launch, cell, port, capture, delay):
    return {"net": name, "driver": name + "_driver", "event": event(launch), "port": "Q", "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": event(capture), "delay": [delay - 0.1, delay]}]}


def report_a():
    return {
        "fmax": {name: {"achieved": target * 1.2, "constraint": target} for name, target in CLOCKS.values()},
        "utilization": {},
        "detailed_net_timings": [net(*crossing) for crossing in CROSSINGS_A],
    }


# B has no pix clock, its ports run on core, and every camera row is there
# twice
def crossings_b():
    crossings = []
    for name, launch, cell, port, capture, delay in CROSSINGS_A:
        if "pix" in (launch, capture) and "u_timing" not in cell and name != "port_black[0]":
            continue
        launch, capture = ("core" if clock == "pix" else clock for clock in (launch, capture))
        crossings.append((name, launch, cell, port, capture, delay))
        if "[0]" in cell or cell.startswith("s0_") or name.startswith("g_camera[0]"):
            other = [text.replace("[0]", "[1]").replace("s0_d", "s1_d") for text in (name, cell)]
            clocks = [clock.replace("rx_sclk0", "rx_sclk1") for clock in (launch, capture)]
            crossings.append((other[0], clocks[0], other[1], port, clocks[1], delay))
    return crossings


def report_b(clocks=CLOCKS_B):
    return {
        "fmax": {name: {"achieved": target * 1.2, "constraint": target} for name, target in clocks.values()},
        "utilization": {},
        "detailed_net_timings": [net(*crossing) for crossing in crossings_b()],
    }


def find(report, name):
    return next(item for item in report["detailed_net_timings"] if item["net"] == name)


def result(results, name):
    return next(item for item in results if item["name"] == name)


CELL_TYPES = {"output_register": "SIOLOGIC", "oddrx1": "SIOLOGIC", "iddrx2_delay": "IOLOGIC", "eclksync": "ECLKSYNCB"}


def io_cells(variant):
    cells = []
    for pin, (kind, clock) in route_checks.expected_cells(variant).items():
        cells.append({"port": pin, "direction": "input" if pin.startswith("s") else "output", "site": "",
                      "cell": pin + "$tr_io$IOL" if kind in CELL_TYPES else "", "type": CELL_TYPES.get(kind, ""),
                      "bel": "", "mode": "", "clock": "$glbnet$" + clock if clock else "", "kind": kind})
    return cells


# CROSSINGS
def test_hand_made_report_meets_every_row():
    results, problems = route_checks.check_crossings(report_a(), "A")
    assert problems == []
    unseen = {"receive FIFO word 0", "port FIFO word", "PLL lock"}
    for item in results:
        if item["name"] not in unseen and not item["note"].startswith("absent"):
            assert item["met"] is True, item["name"]
    assert result(results, "PLL lock")["note"].startswith("not in the report")
    assert result(results, "receive write pointer 1")["note"] == "absent in A"


def test_late_handshake_data_bit_fails():
    report = report_a()
    find(report, "held[169]")["endpoints"][0]["delay"] = [13.0, 13.6]
    results, problems = route_checks.check_crossings(report, "A")
    assert result(results, "held settings 0")["met"] is False
    assert problems == ["crossing held settings 0: held[169] 13.60 ns against 13.47 ns (1 endpoints late)"]


def test_crossing_not_in_plan_fails():
    report = report_a()
    report["detailed_net_timings"].append(
        net("g_camera[0].g_live.u_core.frame_done", "core", "u_regs.irq_status_TRELLIS_FF_Q_7", "DI", "osc", 2.0))
    _, problems = route_checks.check_crossings(report, "A")
    assert problems == ["crossing not in the plan: g_camera[0].g_live.u_core.frame_done to "
                        "u_regs.irq_status_TRELLIS_FF_Q_7.DI (core to osc), 2.00 ns"]


def test_row_without_net_fails():
    report = report_a()
    report["detailed_net_timings"] = [item for item in report["detailed_net_timings"]
                                      if "u_wr_gray_sync" not in item["endpoints"][0]["cell"]]
    _, problems = route_checks.check_crossings(report, "A")
    assert "crossing receive write pointer 0: no net found in the routed design" in problems
    assert "crossing port write pointer: no net found in the routed design" in problems


def test_crossing_of_absent_camera_fails():
    report = report_a()
    report["fmax"]["$glbnet$g_camera[1].g_live.u_rx.rx_sclk"] = {"achieved": 140.0, "constraint": 111.38}
    crossing = net("g_camera[1].g_live.u_rx.u_sync_err.src_toggle", "rx_sclk0", "x", "M", "core", 1.0)
    crossing["event"] = "posedge $glbnet$g_camera[1].g_live.u_rx.rx_sclk"
    crossing["endpoints"][0]["cell"] = "g_camera[1].g_live.u_rx.u_sync_err.u_sync.meta_TRELLIS_FF_Q"
    report["detailed_net_timings"].append(crossing)
    _, problems = route_checks.check_crossings(report, "A")
    assert len(problems) == 1 and problems[0].startswith("crossing of sync error event 1, absent in A")


# An endpoint listed twice has a launching clock that the report does not
# name. The latest of its arrivals is held to the row's bound.
def test_endpoint_with_unnamed_launch_takes_latest_arrival():
    report = report_a()
    local = net("g_camera[0].g_live.u_video.u_timing.window_TRELLIS_FF_Q_LSR", "pix",
                "g_camera[0].g_live.u_video.u_timing.window_TRELLIS_FF_Q_9", "LSR", "pix", 2.1)
    local["endpoints"].append(dict(local["endpoints"][0], delay=[5.1, 13.9]))
    report["detailed_net_timings"].append(local)
    results, problems = route_checks.check_crossings(report, "A")
    assert result(results, "geometry to port timing 0")["worst"] == 13.9
    assert problems == ["crossing geometry to port timing 0: g_camera[0].g_live.u_video.u_timing.window_TRELLIS_FF_Q_LSR "
                        "13.90 ns against 13.47 ns (1 endpoints late)"]


def test_late_gray_bit_uses_shorter_period():
    report = report_a()
    find(report, "g_camera[0].g_live.u_rx.u_fifo.wr_gray[0]")["endpoints"][0]["delay"] = [9.0, 9.1]
    _, problems = route_checks.check_crossings(report, "A")
    assert problems == ["crossing receive write pointer 0: g_camera[0].g_live.u_rx.u_fifo.wr_gray[0] 9.10 ns "
                        "against 8.98 ns (1 endpoints late)"]


# B AT ITS OWN RATES
def test_hand_made_report_of_b_meets_every_row():
    report = report_b()
    assert route_checks.check_clocks(report, "B") == []
    results, problems = route_checks.check_crossings(report, "B")
    assert problems == []
    assert result(results, "port write pointer")["note"] == "absent in B"
    assert result(results, "receive write pointer 1")["met"] is True


# The gray bound is the shorter of the two periods, core's 13.47 ns in B, and
# a bound into rx_sclk is B's own 17.96 ns
def test_bounds_of_b_come_from_b_periods():
    results, _ = route_checks.check_crossings(report_b(), "B")
    bounds = {name: round(result(results, name)["bound"], 2) for name in
              ("receive write pointer 0", "receive read pointer 1", "core reset to FIFO write side 0",
               "receiver reset request 1", "sync error event 1", "geometry to port timing 0")}
    assert bounds == {"receive write pointer 0": 13.47, "receive read pointer 1": 13.47,
                      "core reset to FIFO write side 0": 17.96, "receiver reset request 1": 17.96,
                      "sync error event 1": 13.47, "geometry to port timing 0": 26.94}


def test_reset_request_late_for_a_meets_b():
    report = report_b()
    find(report, "rx_hold[1]")["endpoints"][0]["delay"] = [11.9, 12.0]
    assert route_checks.check_crossings(report, "B")[1] == []
    report = report_a()
    find(report, "rx_hold[0]")["endpoints"][0]["delay"] = [11.9, 12.0]
    assert route_checks.check_crossings(report, "A")[1] == [
        "crossing receiver reset request 0: rx_hold[0] 12.00 ns against 8.98 ns (1 endpoints late)"]


def test_late_gray_bit_of_b_fails():
    report = report_b()
    find(report, "g_camera[1].g_live.u_rx.u_fifo.wr_gray[1]")["endpoints"][0]["delay"] = [13.0, 13.6]
    assert route_checks.check_crossings(report, "B")[1] == [
        "crossing receive write pointer 1: g_camera[1].g_live.u_rx.u_fifo.wr_gray[1] 13.60 ns against 13.47 ns "
        "(1 endpoints late)"]


# A run of B constrained at A's sensor rate has bounds that are too tight
# and a target that is too high. Neither hides a fault, but the run is not
# the one the plan describes, so it fails.
def test_b_constrained_at_a_rate_fails():
    clocks = dict(CLOCKS_B, rx_sclk0=(CLOCKS_B["rx_sclk0"][0], 111.38), rx_sclk1=(CLOCKS_B["rx_sclk1"][0], 111.38))
    assert route_checks.check_clocks(report_b(clocks), "B") == [
        "clock rx_sclk0: constrained at 111.38 MHz, B runs it at 55.6875 MHz",
        "clock rx_sclk1: constrained at 111.38 MHz, B runs it at 55.6875 MHz"]


def test_missing_and_foreign_clocks_fail():
    report = report_a()
    del report["fmax"]["$glbnet$pix_clk"]
    report["fmax"]["$glbnet$g_camera[1].g_live.u_rx.rx_sclk"] = {"achieved": 140.0, "constraint": 111.38}
    assert route_checks.check_clocks(report, "A") == [
        "clock pix: not constrained in the run, A runs it at 148.5 MHz",
        "clock rx_sclk1: timed in the run but not a clock of A"]


# I/O CELLS
def test_io_cells_of_both_variants_meet():
    for variant in ("A", "B"):
        assert route_checks.check_io(io_cells(variant), variant)[1] == []


def test_port_without_io_register_fails():
    cells = io_cells("A")
    pin = next(entry for entry in cells if entry["port"] == "v0_data[5]")
    pin.update(cell="g_camera[0].g_live.u_video.data_pin_TRELLIS_FF_Q_5", type="TRELLIS_FF", kind="fabric")
    _, problems = route_checks.check_io(cells, "A")
    assert problems == ["I/O cell of v0_data[5]: fabric (TRELLIS_FF, pix_clk), expected output_register on pix_clk"]


def test_sensor_pin_without_iddr_and_missing_pin_fail():
    cells = [entry for entry in io_cells("B") if entry["port"] != "v1_hs"]
    pin = next(entry for entry in cells if entry["port"] == "s1_d[2]")
    pin.update(type="TRELLIS_COMB", kind="fabric", clock="")
    _, problems = route_checks.check_io(cells, "B")
    assert problems == ["I/O cell of v1_hs: not in io_cells.csv",
                        "I/O cell of s1_d[2]: fabric (TRELLIS_COMB), expected iddrx2_delay on "
                        "g_camera[1].g_live.u_rx.rx_sclk"]


def test_output_register_on_wrong_clock_fails():
    cells = io_cells("B")
    next(entry for entry in cells if entry["port"] == "v1_de")["clock"] = "$glbnet$osc_clk$TRELLIS_IO_IN"
    _, problems = route_checks.check_io(cells, "B")
    assert problems == ["I/O cell of v1_de: output_register (SIOLOGIC, osc_clk$TRELLIS_IO_IN), "
                        "expected output_register on core_clk"]


# One register marked syn_useioff and one plain register drive two video
# pins. After packing, the post-route script must find the first in the pad's
# SIOLOGIC and the second in the fabric.
IO_CASE = """module io_case (
  input  logic       clk,
  input  logic [1:0] d,
  output logic [1:0] v0_data
);
  (* syn_useioff *) logic kept;
  logic fabric;
  always_ff @(posedge clk) begin
    kept   <= d[0] ^ d[1];
    fabric <= d[0] & d[1];
  end
  assign v0_data = {fabric, kept};
endmodule
"""

IO_CASE_PINS = """LOCATE COMP "clk" SITE "A6";
LOCATE COMP "d[0]" SITE "B6";
LOCATE COMP "d[1]" SITE "C6";
LOCATE COMP "v0_data[0]" SITE "C12";
LOCATE COMP "v0_data[1]" SITE "D12";
"""


def test_dump_script_finds_fabric_register_at_pad(tmp_path):
    missing = [tool for tool in ("yosys", "nextpnr-ecp5") if shutil.which(tool) is None]
    if missing:
        pytest.fail(f"tools missing: {', '.join(missing)}")
    (tmp_path / "io_case.sv").write_text(IO_CASE)
    (tmp_path / "io_case.lpf").write_text(IO_CASE_PINS)
    (tmp_path / "pack_and_dump.py").write_text(
        f"ctx.pack()\nexec(open({os.path.join(ROOT, 'flow', 'placement_dump.py')!r}).read())\n")
    subprocess.run(["yosys", "-q", "-p", "read_slang io_case.sv --top io_case; "
                    "synth_ecp5 -top io_case -json io_case.json"], cwd=tmp_path, check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", "io_case.json",
                    "--lpf", "io_case.lpf", "--run", "pack_and_dump.py", "--quiet"],
                   cwd=tmp_path, check=True, env=dict(os.environ, LTM_PNR_OUT=str(tmp_path)))
    cells = {entry["port"]: entry for entry in route_checks.read_io_cells(str(tmp_path / "io_cells.csv"))}
    assert (cells["v0_data[0]"]["type"], cells["v0_data[0]"]["kind"]) == ("SIOLOGIC", "output_register")
    assert (cells["v0_data[1]"]["type"], cells["v0_data[1]"]["kind"]) == ("TRELLIS_FF", "fabric")
    _, problems = route_checks.check_io(list(cells.values()), "A")
    assert "I/O cell of v0_data[1]: fabric (TRELLIS_FF, clk$TRELLIS_IO_IN), expected output_register on pix_clk" \
        in problems


# RELEASE REPORT
def test_release_report_lists_plan_misses(tmp_path):
    folder = tmp_path / "A-3"
    folder.mkdir()
    report = report_a()
    report["utilization"] = {key: {"used": 1, "available": 2}
                             for key in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")}
    find(report, "held[169]")["endpoints"][0]["delay"] = [13.0, 13.6]
    (folder / "report.json").write_text(json.dumps(report))
    run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "report.py"), str(tmp_path)],
                         capture_output=True, text=True)
    misses = run.stdout.split("Misses:")[1]
    assert "A-3: crossing held settings 0: held[169] 13.60 ns against 13.47 ns" in misses
    assert "A-3: I/O cells: cannot judge, io_cells.csv missing" in misses
    assert "| held settings 0 | osc to core | 1 | held[169] | 13.60 | 13.47 | no, 1 endpoints late |" in run.stdout


def test_release_report_judges_b_at_b_rates(tmp_path):
    clocks = dict(CLOCKS_B, rx_sclk1=(CLOCKS_B["rx_sclk1"][0], 111.38))
    report = report_b(clocks)
    report["utilization"] = {key: {"used": 1, "available": 2}
                             for key in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")}
    find(report, "g_camera[0].g_live.u_rx.u_fifo.wr_gray[0]")["endpoints"][0]["delay"] = [13.0, 13.6]
    (tmp_path / "B-2").mkdir()
    (tmp_path / "B-2" / "report.json").write_text(json.dumps(report))
    run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "report.py"), str(tmp_path)],
                         capture_output=True, text=True)
    misses = run.stdout.split("Misses:")[1]
    assert "B-2: clock rx_sclk1: constrained at 111.38 MHz, B runs it at 55.6875 MHz" in misses
    assert "B-2: gray bit g_camera[0].g_live.u_rx.u_fifo.wr_gray[0] 13.60 ns against 13.47 ns" in misses
    assert "| g_camera[0].g_live.u_rx.rx_sclk | 66.8 | 55.69 | 55.69 | yes |" in run.stdout


# ROUTED RUN
# Runs only when LTM_ROUTED_RUN names a place and route folder, for example
# LTM_ROUTED_RUN=build/pnr/A-3. A folder without its report fails.
ROUTED_RUN = os.environ.get("LTM_ROUTED_RUN")

if ROUTED_RUN:
    def test_routed_run_meets_the_plan():
        run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "route_checks.py"), ROUTED_RUN],
                             capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr



# CLOCK AND RESET PLAN
# The bounds that the plan document states for each variant must be those
# that the release report applies.
def plan_document_bounds():
    lines = open(os.path.join(ROOT, "doc", "clocks_resets.rst")).read().split("\n")
    start = lines.index("Crossings")
    rows, cells = [], None
    for line in lines[start:]:
        if line.startswith("   * - "):
            cells = [line[7:]]
            rows.append(cells)
        elif line.startswith("     - ") and cells is not None:
            cells.append(line[7:])
        elif line.startswith("       ") and cells:
            cells[-1] += " " + line.strip()
        elif line and not line.startswith(" ") and rows:
            break
    header = rows[0]
    assert header[-3:] == ["Rule", "A", "B"], header
    return {row[0]: {"A": row[-2], "B": row[-1]} for row in rows[1:]}


def test_plan_document_states_the_report_bounds():
    stated = plan_document_bounds()
    for variant in ("A", "B"):
        periods = route_checks.periods_of(variant)
        seen = set()
        for plan_row in route_checks.plan(variant):
            # a row of camera 1 is absent in A, the document's row of
            # camera n stands for camera 0 there
            name = plan_row["name"].rstrip(" 01")
            seen.add(name)
            if plan_row["name"].endswith(" 1") and variant not in plan_row["variants"]:
                continue
            assert name in stated, name
            text = stated[name][variant]
            if variant not in plan_row["variants"]:
                assert text == "absent", (variant, name, text)
            elif plan_row["unreported"]:
                assert text in ("inside the RAM", "not timed"), (variant, name, text)
            else:
                bound = route_checks.bound_of(plan_row, periods, plan_row["sources"][0])
                assert text == f"{bound:.2f} ns", (variant, name, text)
        assert seen == set(stated), set(stated) ^ seen
