#!/bin/bash
# ======================================================================
# repeat_check.sh: placement and tree rebuilt in three processes
# ======================================================================

set -u
result_dir=$1
repeat_dir=$2
stages="4_place 4_cts"

#         name       command prefix
variants=(plain      "env"
          affinity   "env REPEAT_PADDING=$(printf '%0300d' 0) taskset -c 0-3"
          features   "env GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA")

# Each database is compared as DEF, because the clock tree stage's
# databases carry internal lists whose order differs from process to
# process where the layout does not.
rm -rf $repeat_dir
mkdir -p $repeat_dir
cat > $repeat_dir/def.tcl <<'SCRIPT'
read_db $::env(REPEAT_ODB)
write_def $::env(REPEAT_DEF)
SCRIPT
write_def() {
  [ -f $1 ] && REPEAT_ODB=$1 REPEAT_DEF=$2 openroad -exit -no_init $repeat_dir/def.tcl > $2.log 2>&1 && [ -s $2 ]
}
for stage in $stages; do
  write_def $result_dir/$stage.odb $repeat_dir/$stage.def || { echo "repeat: FAIL no DEF of $result_dir/$stage.odb"; exit 1; }
done

# All three builds through make, side by side
jobs=()
for ((index = 0; index < ${#variants[@]}; index += 2)); do
  name=${variants[index]}
  mkdir -p $repeat_dir/$name
  cp $result_dir/3_pdn.odb $result_dir/3_pdn.stamp $repeat_dir/$name/
  ${variants[index + 1]} ${MAKE:-make} --no-print-directory -o $repeat_dir/$name/3_pdn.odb cts \
    RESULT_DIR=$repeat_dir/$name > $repeat_dir/$name.log 2>&1 &
  jobs+=($!)
done

failed=0
for ((index = 0; index < ${#variants[@]}; index += 2)); do
  name=${variants[index]}
  wait ${jobs[index / 2]}
  status=$?
  if [ $status -ne 0 ]; then
    echo "repeat: FAIL $name: make stopped with status $status, see $repeat_dir/$name.log"
    failed=1
    continue
  fi
  mirrored=$(grep -h 'DPL-0020' $repeat_dir/$name.log | tr -s ' ' | cut -d ' ' -f 4 | paste -sd /)
  for stage in $stages; do
    if ! write_def $repeat_dir/$name/$stage.odb $repeat_dir/$name/$stage.def; then
      echo "repeat: FAIL $name: no DEF of $stage.odb"
      failed=1
    elif cmp -s $repeat_dir/$name/$stage.def $repeat_dir/$stage.def; then
      echo "repeat: PASS $name: $stage equal to the flow's as DEF (cells mirrored $mirrored)"
    else
      echo "repeat: FAIL $name: $stage differs from the flow's as DEF (cells mirrored $mirrored)"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "repeat: FAIL"
  exit 1
fi
echo "repeat: PASS"
