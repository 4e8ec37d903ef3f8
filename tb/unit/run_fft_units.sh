#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/fft}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$work"
source "$root/tb/unit/unit_bench.sh"

python3 "$root/tb/unit/fft_ref.py" > "$work/numpy.log" 2>&1
status=$?
cat "$work/numpy.log"
if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

python3 "$root/tb/unit/fft_vectors.py" --out "$work/vectors" || exit 1

fft_sources=("$rtl/fap_fft_sdf.sv" "$rtl/fap_fft_stage.sv" "$rtl/fap_fft_elastic.sv" "$rtl/fap_fft_elastic_stage.sv" "$rtl/fap_twiddle.sv" "$rtl/fap_twiddle_rom256.sv"
    "$rtl/fap_twiddle_rom64.sv" "$rtl/fap_twiddle_rom16.sv" "$rtl/fap_sram_1p64x64.sv"
    "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for config in "fft256_elastic 256 0 1" "ifft64 64 1 0"; do
    set -- $config
    unit_build "$1" "$work/$1" --top-module fap_fft_tb -GN="$2" -GINVERSE="$3" -GELASTIC="$4" \
        "$root/tb/unit/fap_fft_tb.sv" "${fft_sources[@]}" || continue
    for seed in 1 2 3; do
        unit_run "$1_seed$seed" "FFT TB PASS: .*" "$work/$1/seed$seed.log" "$work/$1/obj/bench" \
            +vectors="$work/vectors/${1%_elastic}" +seed=$seed
    done
done

unit_build window "$work/window" --top-module fap_window_mult_tb "$root/tb/unit/fap_window_mult_tb.sv" \
    "$rtl/fap_window_mult.sv" "$rtl/fap_sram_1p256x16.sv" "$kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" &&
    unit_run window "WINDOW TB PASS: .*" "$work/window/run.log" "$work/window/obj/bench"

unit_build sram "$work/sram" --top-module fap_sram_wrappers_tb "$root/tb/unit/fap_sram_wrappers_tb.sv" \
    "$rtl/fap_sram_1p256x64.sv" "$rtl/fap_sram_2p256x32.sv" "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" &&
    unit_run sram "SRAM TB PASS: .*" "$work/sram/run.log" "$work/sram/obj/bench"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
