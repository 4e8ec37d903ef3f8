# Sourced by the checks that simulate the RTL. Defines rtl_sources, which fills the array sources with the RTL
# files of design.json, or with faulty copies of them made by an edit file, and the array macro_models with the
# kit's behavioural models of the four macros. The caller defines fail.

macro_models=()
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    macro_models+=("$memories/$model.v")
done

# rtl_sources OUT_DIR [EDIT.sed]: an edit file makes a faulty copy of the RTL under OUT_DIR/rtl, and must change it.
rtl_sources() {
    local out=$1 edit=${2:-} source copy changed=0
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    [ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
    [ -n "$edit" ] || return 0
    mkdir -p "$out/rtl"
    local edited=()
    for source in "${sources[@]}"; do
        copy=$out/rtl/$(basename "$source")
        sed -f "$edit" "$source" > "$copy" || fail "cannot apply $edit"
        cmp -s "$source" "$copy" || { echo "edited: $source"; changed=1; }
        edited+=("$copy")
    done
    [ "$changed" -eq 1 ] || fail "$edit changes nothing in the RTL"
    sources=("${edited[@]}")
}
