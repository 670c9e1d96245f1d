#!/usr/bin/env bash
# ===========================================================================
# run.sh : builds and runs the unit tests of the top's units
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/top/tests}
mkdir -p "$out"
rtl=(rtl/rpc_sync.sv rtl/rpc_reset_sync.sv rtl/rpc_clamp.sv rtl/rpc_clock_gate.sv
     rtl/rpc_round_robin.sv rtl/rpc_port.sv rtl/rpc_arbiter.sv rtl/rpc_spine_column.sv
     rtl/rpc_hint_queue.sv rtl/rpc_axi_master.sv rtl/rpc_sequencer.sv rtl/rpc_core_link.sv
     rtl/rpc_ring_regs.sv rtl/rpc_ring_node.sv tests/top/icg_model.sv)

# The whole top also needs the bank and the macro models
bank=(rtl/rpc_secded_enc.sv rtl/rpc_secded_dec.sv rtl/rpc_sram_data.sv rtl/rpc_sram_check.sv
      rtl/rpc_sram_tag.sv rtl/rpc_bank_*.sv rtl/rpc_bank.sv rtl/rpc_top.sv
      sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeram7_64x28.v)

tests=("$@")
if [[ ${#tests[@]} -eq 0 ]]; then
    tests=(arbiter crossbar hint_queue axi_master ring sequencer top)
fi

failed=0
for name in "${tests[@]}"; do
    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
            --top-module "${name}_tb" -Mdir "$out/$name" -o "${name}_tb" \
            "${rtl[@]}" $([[ $name == top ]] && echo "${bank[@]}") "tests/top/${name}_tb.sv" \
            >"$out/$name.build.log" 2>&1; then
        echo "$name: BUILD FAILED (see $out/$name.build.log)"
        failed=1
        continue
    fi
    "$out/$name/${name}_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} >"$out/$name.log" 2>&1
    if grep -q "^TEST PASS" "$out/$name.log"; then
        echo "$name: $(grep -v '^TEST\|^- ' "$out/$name.log" | tail -n 1)"
        echo "$name: PASS"
    else
        echo "$name: FAILED"
        tail -n 12 "$out/$name.log"
        failed=1
    fi
done
exit $failed
