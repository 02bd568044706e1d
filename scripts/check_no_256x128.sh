#!/usr/bin/env bash
# Fail when a netlist, DEF, LEF, LEF list or database holds fakeram_256x128.
set -uo pipefail

withdrawn=fakeram_256x128
failures=0

report() {
    echo "check_no_256x128: $1"
    failures=$((failures + 1))
}

check_text() {
    local file=$1
    local hits
    hits=$(grep -nw "$withdrawn" "$file" | head -5)
    if [[ -n $hits ]]; then
        report "$file names $withdrawn"
        sed 's/^/    /' <<< "$hits"
    fi
}

check_database() {
    local file=$1
    local log
    log=$(openroad -exit -no_init -threads 1 <(cat <<EOF
read_db {$file}
set found 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getName] eq "$withdrawn"} {
      puts "FOUND master in library [\$lib getName]"
      incr found
    }
  }
}
set block [ord::get_db_block]
if {\$block ne "NULL"} {
  foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] eq "$withdrawn"} {
      puts "FOUND instance [\$inst getName]"
      incr found
    }
  }
}
puts "CHECKED \$found"
EOF
) 2>&1)
    if ! grep -q '^CHECKED' <<< "$log"; then
        report "$file could not be read"
        tail -5 <<< "$log" | sed 's/^/    /'
    elif grep -q '^FOUND' <<< "$log"; then
        report "$file holds $withdrawn"
        grep '^FOUND' <<< "$log" | head -5 | sed 's/^FOUND/   /'
    fi
}

if [[ $# -eq 0 ]]; then
    echo "check_no_256x128: nothing built yet, nothing to check"
    exit 0
fi

for file in "$@"; do
    if [[ ! -f $file ]]; then
        report "$file does not exist"
        continue
    fi
    case $file in
        *.odb)
            check_database "$file"
            ;;
        *.v | *.sv | *.def | *.lef)
            check_text "$file"
            ;;
        *)
            # A list of LEF files: the list itself and every LEF that it names
            check_text "$file"
            while read -r entry; do
                for lef in $entry; do
                    if [[ $lef == *.lef && -f $lef ]]; then
                        check_text "$lef"
                    fi
                done
            done < "$file"
            ;;
    esac
done

if ((failures > 0)); then
    echo "check_no_256x128: FAIL ($failures findings in $# files)"
    exit 1
fi
echo "check_no_256x128: pass ($# files)"
