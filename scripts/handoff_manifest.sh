#!/bin/sh
# usage: scripts/handoff_manifest.sh KIT HANDOFF_FOLDER DATABASE RUN
# A dash stands for a field that does not apply to the file.
set -e
kit=$1
out=$2
database=$3
run=$4
if [ -z "$run" ] || [ ! -f "$database" ]; then
  echo "usage: scripts/handoff_manifest.sh KIT HANDOFF_FOLDER DATABASE RUN"
  exit 2
fi

commit=$(git rev-parse HEAD)
if [ -z "$(git status --porcelain --untracked-files=no)" ]; then
  tree=clean
else
  tree=modified
fi
database_hash=$(sha256sum "$database" | cut -d' ' -f1)

# one line a file
{
  echo "file kit view corner mode commit tree run sha256 database constraints"
  for path in "$out"/frec*; do
    file=$(basename "$path")
    corner=-
    mode=-
    constraints=-
    case $file in
      frec.gds) view=layout ;;
      frec.lef) view=abstract ;;
      frec.v) view=timing_netlist ;;
      frec_physical.v) view=physical_netlist ;;
      frec_*_early.lib) view=liberty_early; corner=${file#frec_}; corner=${corner%_early.lib} ;;
      frec_*.lib) view=liberty_late; corner=${file#frec_}; corner=${corner%.lib} ;;
      frec_*.spef) view=parasitics; corner=${file#frec_}; corner=${corner%.spef} ;;
      frec_*.sdc)
        view=constraints
        mode=${file#frec_}
        mode=${mode%.sdc}
        constraints=$(sha256sum "constraints/$kit/$mode.sdc" | cut -d' ' -f1)
        ;;
      *) echo "handoff_manifest: $file is no hand-off file" >&2; exit 1 ;;
    esac
    hash=$(sha256sum "$path" | cut -d' ' -f1)
    echo "$file $kit $view $corner $mode $commit $tree $run $hash $database_hash $constraints"
  done
} > "$out/manifest.txt.new"
mv "$out/manifest.txt.new" "$out/manifest.txt"
