#!/usr/bin/env bash
# SRAM clock gate check
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SRAM_GATE_DIR:-build/sram_gate}
wrappers=${SRAM_GATE_RTL_DIR:-rtl}
views=${SRAM_GATE_VIEWS:-own kit}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out"
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "sram_gate: $tool is missing"; exit 1; }
done

# build and run one set of macro models
run() {
    local view=$1
    local dir=$out/$view
    local define=()
    local models=()
    rm -rf "$dir"
    mkdir -p "$dir"

    # pick the models
    # Icarus rejects the edge path delay in the kit views' specify block, so
    # the run uses a copy in the build folder without that one line. The
    # delay is zero and plays no part in a functional simulation.
    if [ "$view" = kit ]; then
        for size in 256x128 256x64; do
            [ -f "$kit/fakeram_$size.v" ] || { echo "sram_gate: $kit/fakeram_$size.v is missing"; return 1; }
            sed '/^ *(posedge clk \*> rd_out) = (0, 0);$/d' "$kit/fakeram_$size.v" > "$dir/fakeram_$size.v"
            [ "$(diff "$kit/fakeram_$size.v" "$dir/fakeram_$size.v" | grep -c '^<')" = 1 ] \
                || { echo "sram_gate: the kit view fakeram_$size.v has changed, its path delay line was not found"; return 1; }
            models+=("$dir/fakeram_$size.v")
        done
        models+=(tb/sram/fakeram7_64x256.v)
        define=(-DKIT_VIEWS)
        echo "sram_gate: kit views of tag and rank from $kit"
    else
        models=(tb/sram/fakeram_256x128.v tb/sram/fakeram_256x64.v tb/sram/fakeram7_64x256.v)
    fi

    # compile
    local sources=("$wrappers/sf_sram_tag.sv" "$wrappers/sf_sram_rank.sv" "$wrappers/sf_sram_mon.sv"
                   rtl/sf_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v "${models[@]}" tests/sram_gate_tb.sv)
    for file in "${sources[@]}"; do
        [ -f "$file" ] || { echo "sram_gate: $file is missing"; return 1; }
    done
    echo "sram_gate: compiling the wrappers from $wrappers"
    iverilog -g2012 "${define[@]}" -s sram_gate_tb -o "$dir/sram_gate.vvp" "${sources[@]}" > "$dir/compile.log" 2>&1 \
        || { cat "$dir/compile.log"; echo "sram_gate: $view compile failed"; return 1; }

    # run and read the verdict
    local status=0
    timeout 600 vvp -n "$dir/sram_gate.vvp" 2>&1 | tee "$dir/run.log" || status=$?
    if [ "$status" -ne 0 ]; then
        echo "sram_gate: $view run failed with exit status $status"
        return 1
    fi
    grep -qx 'sram_gate: PASS' "$dir/run.log" || { echo "sram_gate: $view run printed no PASS line"; return 1; }
    echo "sram_gate: $view models pass"
}

[ -n "${views// /}" ] || { echo "sram_gate: no model set to run"; exit 1; }
failed=()
for view in $views; do
    case $view in
        own|kit) ;;
        *) echo "sram_gate: unknown model set $view"; exit 1 ;;
    esac
    start=$SECONDS
    echo "sram_gate: run with the $view models in $out/$view"
    run "$view" || failed+=("$view")
    echo "sram_gate: $view run took $((SECONDS - start)) s"
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "sram_gate: FAIL on the ${failed[*]} models"
    exit 1
fi
echo "sram_gate: all runs pass ($views)"
