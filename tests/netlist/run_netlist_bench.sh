#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_netlist_bench.sh    Testbench figures on a gate-level netlist
# -----------------------------------------------------------------------------
set -u

usage() {
  echo "usage: $0 NETLIST | --rtl"
  exit 2
}

[ $# -eq 1 ] || usage
case "$1" in
  --rtl)
    netlist=""
    name=rtl
    ;;
  -*)
    usage
    ;;
  *)
    if [ ! -s "$1" ]; then
      echo "FAIL netlist $1 does not exist or is empty"
      exit 2
    fi
    if ! grep -q '^module mci (' "$1"; then
      echo "FAIL netlist $1 holds no module mci"
      exit 2
    fi
    netlist=$(realpath "$1")
    name=$(basename "$netlist" .v)
    ;;
esac

self=$(realpath "$0")
cd "$(dirname "$self")/../.."
: "${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}"
build=build/netlist_bench/$name
build_timeout=${NETLIST_BENCH_BUILD_TIMEOUT:-3600}
run_timeout=${NETLIST_BENCH_RUN_TIMEOUT:-900}
mkdir -p "$build/logs"

# =============================================================================
# Runs
# =============================================================================

# Each run with the frames its log must report, in order. The vectors run
# sweeps every phase with the vector corners and reaches every offset clamp,
# the still run sweeps every phase with zero vectors, and the workload gives
# the block rate across the full width at five memory latencies. A monitor
# bound to the top gives each frame's longest interval between block starts.
runs=(
  "+test=vectors|vectors_k0 vectors_k1 vectors_k2 vectors_k3 vectors_k4 vectors_k5 vectors_k6 vectors_k7 vectors_k8"
  "+test=still|still_k0 still_k1 still_k2 still_k3 still_k4 still_k5 still_k6 still_k7 still_k8"
  "+test=workload|workload workload workload workload workload"
)

# =============================================================================
# Sources
# =============================================================================

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t macro_models < <(python3 -c '
import tomllib
for macro in tomllib.load(open("signoff/mci.toml", "rb"))["macro"]:
    for model in macro["model"]:
        print(model)')
models=("${macro_models[@]}" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")
monitor=tests/netlist/mci_rate_monitor.sv

if [ -z "$netlist" ]; then
  mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  # Fill and tap cells have no pins, and a routed netlist holds some 390,000
  # of them, so the copy leaves them out.
  sed -e 's/^module mci (/module mci_gates (/' \
      -e 's/^\( *\)sky130_sram_1kbyte_1rw1r_32x256_8 /\1mci_bench_sram /' \
      -e '/^ *sky130_fd_sc_hd__\(fill\|decap\|tapvpwrvgnd\)_[0-9]* [^ ]* ();$/d' \
      "$netlist" > "$build/gates.v"
  macros=$(grep -c '^ *mci_bench_sram ' "$build/gates.v")
  if [ "$macros" -ne 14 ]; then
    echo "FAIL $netlist holds $macros SRAM macros, expected 14"
    exit 2
  fi

  # Verilator lets behavioural code see a UDP flop's new output at the very
  # clock edge that loads it, so the bench and the SRAM model would sample
  # the netlist's flops one cycle early. The renamed netlist therefore sits
  # in a shell that delays its outputs and the macros' inputs by 1 ns, as a
  # clock-to-output delay would.
  cat > "$build/shell.sv" <<'EOF'
`timescale 1ns/1ps

module mci (
  input  logic         clk,
  input  logic         rst_n,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [31:0]  vec_data,
  input  logic         vec_sof,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  wire [31:0] araddr, prdata;
  wire [7:0]  arlen;
  wire [63:0] tdata;
  wire [15:0] chains;
  wire        arvalid, rready, vready, tvalid, tlast, tuser, pready, pslverr, interrupt;

  mci_gates gates (
    .clk(clk), .rst_n(rst_n),
    .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arvalid(arvalid),
    .m_axi_arready(m_axi_arready), .m_axi_rdata(m_axi_rdata), .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast), .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(rready),
    .vec_valid(vec_valid), .vec_ready(vready), .vec_data(vec_data), .vec_sof(vec_sof),
    .m_axis_tdata(tdata), .m_axis_tvalid(tvalid), .m_axis_tready(m_axis_tready),
    .m_axis_tlast(tlast), .m_axis_tuser(tuser),
    .pclk(pclk), .presetn(presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr), .irq(interrupt),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(chains)
  );

  assign #1 m_axi_araddr  = araddr;
  assign #1 m_axi_arlen   = arlen;
  assign #1 m_axi_arvalid = arvalid;
  assign #1 m_axi_rready  = rready;
  assign #1 vec_ready     = vready;
  assign #1 m_axis_tdata  = tdata;
  assign #1 m_axis_tvalid = tvalid;
  assign #1 m_axis_tlast  = tlast;
  assign #1 m_axis_tuser  = tuser;
  assign #1 apb_prdata    = prdata;
  assign #1 apb_pready    = pready;
  assign #1 apb_pslverr   = pslverr;
  assign #1 irq           = interrupt;
  assign #1 scan_out      = chains;

endmodule

module mci_bench_sram (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  wire        write_select_n, write_enable_n, read_select_n;
  wire [3:0]  mask;
  wire [7:0]  write_address, read_address;
  wire [31:0] write_data;

  assign #1 write_select_n = csb0;
  assign #1 write_enable_n = web0;
  assign #1 mask           = wmask0;
  assign #1 write_address  = addr0;
  assign #1 write_data     = din0;
  assign #1 read_select_n  = csb1;
  assign #1 read_address   = addr1;

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0(clk0), .csb0(write_select_n), .web0(write_enable_n), .wmask0(mask),
    .addr0(write_address), .din0(write_data), .dout0(dout0),
    .clk1(clk1), .csb1(read_select_n), .addr1(read_address), .dout1(dout1)
  );

endmodule
EOF
  design=("$build/gates.v" "$build/shell.sv")
fi

# =============================================================================
# Build
# =============================================================================

# Flops start at random values, as in silicon, and the resets must clear them
flags=(--binary --timing -j 4 --build-jobs 4
       -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
       -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
       --top-module mci_tb -o mci_tb)

# The C++ of a netlist takes 16 minutes at Verilator's default -Os and 5 at
# -O1, where the runs are about a quarter slower. An unchanged build is kept.
flags+=(-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
stamp=$( { echo "${flags[*]}"; sha256sum "${models[@]}" "${design[@]}" "$monitor" "${bench[@]}"; } | sha256sum)
if [ -x "$build/obj/mci_tb" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build of $name is up to date in $build/obj"
else
  echo "building the testbench on $name in $build/obj"
  rm -rf "$build/obj" "$build/stamp"
  began=$SECONDS
  timeout "$build_timeout" verilator "${flags[@]}" --Mdir "$build/obj" \
      "${models[@]}" "${design[@]}" "$monitor" "${bench[@]}" > "$build/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$build/obj/mci_tb" ]; then
    [ $status -eq 124 ] && echo "FAIL build timed out after $build_timeout s"
    grep -m 20 '%Error' "$build/build.log"
    echo "FAIL build, see $build/build.log"
    exit 2
  fi
  echo "$stamp" > "$build/stamp"
  echo "built in $((SECONDS - began)) s"
fi

# =============================================================================
# Run
# =============================================================================

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
: > "$build/runs.list"

for entry in "${runs[@]}"; do
  plusargs=${entry%%|*}
  log=$build/logs/$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=\/]/_/g').log
  began=$SECONDS
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$build/obj/mci_tb" $plusargs +period_ns="$period" \
      +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  status=$?
  echo "$status $((SECONDS - began)) $log $entry" >> "$build/runs.list"
  echo "ran $plusargs in $((SECONDS - began)) s, exit $status"
done

# =============================================================================
# Figures
# =============================================================================

watched=(tb tests/cases tests/netlist design.json)
if [ -z "$netlist" ]; then
  source_note="RTL of design.json"
  watched+=(rtl)
else
  source_note="netlist $1, sha256 $(sha256sum "$netlist" | cut -c1-12)"
fi
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changed=$(git diff --name-only HEAD -- "${watched[@]}" 2>/dev/null | tr '\n' ' ')
[ -n "$changed" ] && commit="$commit, with uncommitted changes to $changed"

python3 - "$build/runs.list" "$run_timeout" "$source_note" "$commit" <<'EOF' | tee "$build/figures.txt"
import re
import sys

sys.path.insert(0, "model")
import mci_model as model

runs_list, run_timeout, source_note, commit = sys.argv[1:5]

FRAME = re.compile(r"^frame (\S+)\s+memory_latency\s+(\d+)\s+block_cycles\s+(\d+\.\d+)\s+"
                   r"latency (\d+)\.\.(\d+)\s+bursts \d+\s+most_outstanding \d+(\s+with stalls)?$")
INTERVAL = re.compile(r"^blocks longest_interval (\d+)$")
LATENCY = 29
BLOCK_CYCLES = 18
RATE_LATENCY = 75


def words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# Phase, conditioned vector range and offset clamps reached, from the case
def describe(case):
    config = words(f"tests/cases/{case}/config.hex")
    tiles, rows, phase = config[3] & 0x1F, (config[3] >> 8) & 0xFF, config[4]
    records = model.condition_vectors(words(f"tests/cases/{case}/vectors.hex"), tiles, rows)
    fields = [model.unpack_record(record) for record in records]
    vx = [field[0] for field in fields]
    vy = [field[1] for field in fields]
    reached = set()
    for axis, values, (low, high) in (("x", vx, model.OFFSET_X), ("y", vy, model.OFFSET_Y)):
        for value in values:
            previous, following = model.offsets(value, phase)
            for frame, offset in (("prev", previous), ("next", following)):
                if offset <= low:
                    reached.add((frame, axis, "-"))
                if offset >= high:
                    reached.add((frame, axis, "+"))
    return phase, f"{min(vx)}..{max(vx)}, {min(vy)}..{max(vy)}", reached


def limits_text(reached):
    parts = []
    for frame in ("prev", "next"):
        axes = []
        for axis in ("x", "y"):
            signs = "".join(sign for sign in "-+" if (frame, axis, sign) in reached)
            if signs:
                axes.append(axis + signs)
        if axes:
            parts.append(frame + " " + " ".join(axes))
    return ", ".join(parts) or "none"


rows = []
failures = []
phases = set()
reached_all = set()

with open(runs_list) as handle:
    entries = [line.rstrip("\n").split(" ", 3) for line in handle if line.strip()]

for status, seconds, log, entry in entries:
    plusargs, expected = entry.split("|")
    expected = expected.split()
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    problems = []
    if status == "124":
        problems.append(f"timed out after {run_timeout} s")
    elif status != "0":
        problems.append(f"exit {status}")
    text = [line for line in lines if not line.startswith("- ") and not INTERVAL.match(line)]
    if not text or text[-1] != "BENCH PASS":
        problems.append("no BENCH PASS at the end")
    for line in lines:
        if re.search(r"BENCH FAIL|%Error|Assertion failed", line):
            problems.append(line.strip())
            break
    if not any(line.startswith("FIGURE latency_cycles ") for line in lines):
        problems.append("no FIGURE latency_cycles line")
    if plusargs == "+test=workload" and not any(line.startswith("FIGURE block_cycles ") for line in lines):
        problems.append("no FIGURE block_cycles line")

    frame_lines = [line for line in lines if line.startswith("frame ")]
    intervals = [int(match.group(1)) for match in map(INTERVAL.match, lines) if match]
    if len(frame_lines) != len(expected):
        problems.append(f"{len(frame_lines)} frame lines, expected {len(expected)}")
    if len(intervals) != len(expected):
        problems.append(f"{len(intervals)} interval lines, expected {len(expected)}")
    for index, case in enumerate(expected):
        phase, vectors, reached = describe(case)
        line = frame_lines[index] if index < len(frame_lines) else ""
        match = FRAME.match(line)
        if not match or match.group(1) != case or index >= len(intervals):
            problems.append(f"frame or interval line for {case} missing or unparsed")
            rows.append([plusargs, case, str(phase), vectors, limits_text(reached), "-", "-", "-", "FAIL"])
            continue
        memory_latency, longest = int(match.group(2)), intervals[index]
        least, greatest = int(match.group(4)), int(match.group(5))
        verdict = "pass"
        if least != LATENCY or greatest != LATENCY or match.group(6) or memory_latency > RATE_LATENCY \
                or longest > BLOCK_CYCLES:
            problems.append(f"{case}: {longest} cycles between two block starts, latency {least}..{greatest}")
            verdict = "FAIL"
        phases.add(phase)
        reached_all |= reached
        rows.append([plusargs, case, str(phase), vectors, limits_text(reached), str(memory_latency),
                     str(longest), f"{least}..{greatest}", verdict])
    if problems:
        failures.append((plusargs, log, problems))
        for row in rows:
            if row[0] == plusargs:
                row[8] = "FAIL"

missing = [str(k) for k in range(9) if k not in phases]
corners = {(frame, axis, sign) for frame in ("prev", "next") for axis in "xy" for sign in "-+"}
if missing:
    failures.append(("set", "", [f"phases {' '.join(missing)} not run"]))
if reached_all != corners:
    failures.append(("set", "", [f"offset clamps not reached: {limits_text(corners - reached_all)}"]))

header = ["run", "frame", "k", "vx, vy (conditioned)", "offset clamps reached",
          "memory latency", "longest interval", "latency", "result"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
print(f"source  {source_note}")
print(f"commit  {commit}")
print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
print("  ".join("-" * width for width in widths))
for row in rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
print(f"phases run: {' '.join(str(k) for k in sorted(phases))}; offset clamps reached: {limits_text(reached_all)}")
judged = [int(row[6]) for row in rows if row[6].isdigit()]
if judged:
    print(f"longest interval between block starts: {max(judged)} cycles over {len(judged)} frames")
for plusargs, log, problems in failures:
    for problem in problems[:6]:
        print(f"FAIL {plusargs}: {problem}" + (f" ({log})" if log else ""))
failed = len({plusargs for plusargs, _, _ in failures if plusargs != "set"})
print(f"{len(entries) - failed} passed, {failed} failed")
sys.exit(1 if failures else 0)
EOF
exit "${PIPESTATUS[0]}"
