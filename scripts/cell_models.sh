#!/usr/bin/env bash
# Simulation models of the ASAP7 cells in LVT, RVT and SLVT
#
# usage: scripts/cell_models.sh
#
# Writes build/cells/asap7_cells.v from the platform's RVT models once it has
# passed its checks in Icarus and Verilator. The platform's sequential models
# are built on UDP tables, which Verilator can't read, and update in the
# active region, which races with the zero-delay clock trees of our netlists.
# Their gates are kept and only the UDPs are replaced by the behavioral flop
# and latch below.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "CELL_MODELS FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
stdcell=$platform/verilog/stdcell
groups=(AO OA SIMPLE INVBUF SEQ)
for group in "${groups[@]}"; do
  compgen -G "$stdcell/asap7sc7p5t_${group}_RVT_TT_*.v" > /dev/null || fail "no RVT model of $group in $stdcell"
done

out=build/cells
rm -rf "$out"
mkdir -p "$out/check"
models=$out/check/asap7_cells.v

# Models
python3 - "$stdcell" "$models" "${groups[@]}" << 'EOF'
import glob
import re
import sys

stdcell, target, *groups = sys.argv[1:]
flavours = ["L", "R", "SL"]

primitives = """\
// Flop and latch in place of the platform's UDPs. Icarus keeps four states:
// an unknown clock edge or an unknown latch enable leaves the output only
// where the data agrees with it. A clock counts as low until it is first
// known, because a declaration's initial value gives no event.
module asap7_flop (q, clk, d);
  output reg q;
  input clk, d;
`ifdef VERILATOR
  always @(posedge clk) q <= d;
`else
  reg last_known = 1'b0;
  always @(clk) begin
    if (clk === 1'b1 && last_known === 1'b0) q <= d;
    else if (clk !== 1'b0) q <= (q === d) ? q : 1'bx;
    if (clk === 1'b0 || clk === 1'b1) last_known = clk;
  end
`endif
endmodule

module asap7_flop_set_reset (q, clk, d, s, r);
  output reg q;
  input clk, d, s, r;
`ifdef VERILATOR
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
`else
  reg last_known = 1'b0;
  always @(clk or s or r) begin
    if (r === 1'b1) q <= 1'b0;
    else if (s === 1'b1) q <= (r === 1'b0) ? 1'b1 : 1'bx;
    else if (r !== 1'b0) q <= (q === 1'b0) ? q : 1'bx;
    else if (s !== 1'b0) q <= (q === 1'b1) ? q : 1'bx;
    else if (clk === 1'b1 && last_known === 1'b0) q <= d;
    else if (clk !== 1'b0 && clk !== last_known) q <= (q === d) ? q : 1'bx;
    if (clk === 1'b0 || clk === 1'b1) last_known = clk;
  end
`endif
endmodule

module asap7_latch (q, clk, d);
  output reg q;
  input clk, d;
`ifdef VERILATOR
  always_latch if (clk) q = d;
`else
  always @(clk or d)
    if (clk === 1'b1) q = d;
    else if (clk !== 1'b0 && q !== d) q = 1'bx;
`endif
endmodule
"""

# Physical cells, which have no function
physical = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]

# UDP: replacement, its instance name and the UDP pins it keeps
udp_replacement = {
    "altos_dff": ("asap7_flop", "flop", [0, 2, 3]),
    "altos_latch": ("asap7_latch", "latch", [0, 2, 3]),
    "altos_dff_sr_0": ("asap7_flop_set_reset", "flop", [0, 2, 3, 4, 5]),
}


def convert(text):
    name = re.match(r"module (\w+)_ASAP7_75t_R\s*\(", text).group(1)
    ports = re.match(r"module \w+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(",")
    lines = []
    skipping = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped == "// Timing":
            skipping = True
        if skipping:
            if stripped == "endspecify":
                skipping = False
            continue
        if stripped in ("reg notifier;", "// Function", "") or stripped.startswith("altos_dff_err") \
                or stripped.startswith("altos_dff_sr_err"):
            continue
        declared = re.match(r"wire\s+(.*);$", stripped)
        if declared:
            names = [n.strip() for n in declared.group(1).split(",")]
            names = [n for n in names if n != "xcr_0" and n.removeprefix("delayed_") not in ports]
            if not names:
                continue
            line = "\twire " + ", ".join(n.removeprefix("delayed_") for n in names) + ";"
        udp = re.match(r"(altos_\w+)\s*\((.*)\);$", stripped)
        if udp:
            if udp.group(1) not in udp_replacement:
                raise SystemExit(f"{name}: no replacement for {udp.group(1)}")
            module, instance, keep = udp_replacement[udp.group(1)]
            args = [a.strip() for a in udp.group(2).split(",")]
            line = f"\t{module} {instance} ({', '.join(args[i] for i in keep)});"
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        lines.append(line)
    body = "\n".join(lines) + "\n"
    for leftover in ("altos_", "delayed_", "notifier", "xcr_", "specify"):
        if leftover in body:
            raise SystemExit(f"{name}: '{leftover}' left in the model")
    return name, body


models = {}
for group in groups:
    for path in sorted(glob.glob(f"{stdcell}/asap7sc7p5t_{group}_RVT_TT_*.v")):
        source = open(path).read()
        for text in re.findall(r"^module .*?^endmodule", source, re.M | re.S):
            name, body = convert(text)
            models[name] = body

with open(target, "w") as file:
    file.write("// ASAP7 cells in LVT, RVT and SLVT, made from the platform's RVT models\n\n")
    file.write(primitives)
    for flavour in flavours:
        for name, body in sorted(models.items()):
            file.write("\n" + body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1))
        for name in physical:
            file.write(f"\nmodule {name}_ASAP7_75t_{flavour};\nendmodule\n")
print(f"{len(models)} cells with a function, {len(physical)} physical cells, in {' '.join(flavours)}")
EOF

# Coverage against the liberty of every flavour
# The multi-bit DFFHQN*V*X libraries come only with CLUSTER_FLOPS, which the
# flow leaves off, so they are not modelled.
missing=$(
  for vt in L R SL; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}VT_TT_nldm_*; do
      case $lib in
        *.gz) zcat "$lib" ;;
        *) cat "$lib" ;;
      esac
    done | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p'
  done | sort -u | comm -23 - <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$models" | sort -u)
)
[ -z "$missing" ] || fail "no model of $(echo "$missing" | head -5 | tr '\n' ' ')"
echo "every liberty cell of L, R and SL has a model"

# Every module alone, then the bench
timeout 120 iverilog -g2012 -o /dev/null "$models" > "$out/icarus_library.log" 2>&1 \
  || fail "Icarus elaboration of the library, see $out/icarus_library.log"
timeout 300 verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP "$models" \
  > "$out/verilator_library.log" 2>&1 || fail "Verilator elaboration of the library, see $out/verilator_library.log"

# Icarus
bench=tests/scan/asap7_cells_tb.sv
[ -f "$bench" ] || fail "$bench not found"
timeout 300 iverilog -g2012 -s asap7_cells_tb -o "$out/icarus.vvp" "$bench" "$models" \
  > "$out/icarus_compile.log" 2>&1 || fail "Icarus compile, see $out/icarus_compile.log"
timeout 60 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 || true
grep -qx 'CELLS PASS' "$out/icarus.log" || { cat "$out/icarus.log"; fail "Icarus run, see $out/icarus.log"; }
echo "Icarus: $(grep -c '^checked' "$out/icarus.log") groups checked, CELLS PASS"

# Verilator
timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module asap7_cells_tb --Mdir "$out/verilator" -o asap7_cells_tb \
  "$bench" "$models" > "$out/verilator_compile.log" 2>&1 \
  || fail "Verilator build, see $out/verilator_compile.log"
timeout 60 "$out/verilator/asap7_cells_tb" > "$out/verilator.log" 2>&1 || true
grep -qx 'CELLS PASS' "$out/verilator.log" || { cat "$out/verilator.log"; fail "Verilator run, see $out/verilator.log"; }
echo "Verilator: $(grep -c '^checked' "$out/verilator.log") groups checked, CELLS PASS"

cp "$models" "$out/asap7_cells.v"
echo "CELL_MODELS PASS: $out/asap7_cells.v"
