# Run-time copy of the kit's cell models, sourced by the simulation scripts
# The kit's flops are zero-delay primitives, so behind a clock tree a flop
# can take its neighbour's new value in the same time step. Each copy gives
# the sequential outputs 10 ps, and the LVT and SLVT copies take the RVT
# models under their own names, primitives and their guard macros too.
# Usage: copy_cell_models DIR, with CHECK_CELL_MODELS set; lists the copies.
copy_cell_models() {
  local dir=$1 flavour model copy
  mkdir -p "$dir"
  for flavour in R L SL; do
    for model in "$CHECK_CELL_MODELS"/asap7sc7p5t_*.v "$CHECK_CELL_MODELS"/empty.v; do
      [ -r "$model" ] || return 1
      copy="$dir/${flavour}_$(basename "$model")"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/altos_/altos_${flavour}_/g" \
          -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$model" > "$copy"
      echo "$copy"
    done
  done
}
