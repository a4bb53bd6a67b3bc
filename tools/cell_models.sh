# CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells have the same function, so copies in the
# folder given rename the modules and leave out the primitives, which the RVT files define.
cell_models() {
  local cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local vt model copy
  models=("$cells"/asap7sc7p5t_*_RVT_*.v)
  if [ ! -e "${models[0]}" ]; then
    echo "no cell models in $cells" >&2
    return 1
  fi
  for vt in L SL; do
    for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
      copy=$1/$(basename "$model" .v)_$vt.v
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
      models+=("$copy")
    done
  done
}
