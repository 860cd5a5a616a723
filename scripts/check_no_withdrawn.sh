#!/usr/bin/env bash
# usage: check_no_withdrawn.sh FILE...
set -euo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "check_no_withdrawn: no file given" >&2
  exit 2
fi

failed=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "check_no_withdrawn: $file is missing or empty" >&2
    failed=1
    continue
  fi

  case "$file" in
    *.odb)
      script=$(mktemp --suffix=.tcl)
      cat >"$script" <<EOF
read_db {$file}
set found 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getName] eq "$withdrawn"} { incr found }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] eq "$withdrawn"} { incr found }
}
puts "withdrawn_count \$found"
EOF
      count=$(openroad -no_init -no_splash -exit "$script" 2>&1 | awk '/^withdrawn_count/ {print $2}')
      rm -f "$script"
      if [ -z "$count" ]; then
        echo "check_no_withdrawn: could not read $file" >&2
        failed=1
      elif [ "$count" -ne 0 ]; then
        echo "check_no_withdrawn: $file holds $withdrawn ($count)" >&2
        failed=1
      else
        echo "check_no_withdrawn: $file clean"
      fi
      ;;
    *)
      if zgrep -q "$withdrawn" "$file"; then
        echo "check_no_withdrawn: $file names $withdrawn:" >&2
        zgrep -n "$withdrawn" "$file" | head -5 >&2
        failed=1
      else
        echo "check_no_withdrawn: $file clean"
      fi
      ;;
  esac
done

exit $failed
