#!/bin/bash
# ======================================================================
# repeat_check.sh: placement rebuilt under three process conditions
# ======================================================================

set -u
result_dir=$1
repeat_dir=$2
reference=$result_dir/4_place.odb

#         name       command prefix
variants=(plain      "env"
          affinity   "env REPEAT_PADDING=$(printf '%0300d' 0) taskset -c 0-3"
          features   "env GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA")

if [ ! -f $reference ]; then
  echo "repeat: FAIL no $reference"
  exit 1
fi
rm -rf $repeat_dir

# All three builds through make, side by side
jobs=()
for ((index = 0; index < ${#variants[@]}; index += 2)); do
  name=${variants[index]}
  mkdir -p $repeat_dir/$name
  cp $result_dir/3_pdn.odb $result_dir/3_pdn.stamp $repeat_dir/$name/
  ${variants[index + 1]} ${MAKE:-make} --no-print-directory -o $repeat_dir/$name/3_pdn.odb place \
    RESULT_DIR=$repeat_dir/$name > $repeat_dir/$name.log 2>&1 &
  jobs+=($!)
done

failed=0
for ((index = 0; index < ${#variants[@]}; index += 2)); do
  name=${variants[index]}
  wait ${jobs[index / 2]}
  status=$?
  mirrored=$(grep -h 'DPL-0020' $repeat_dir/$name.log | tail -n 1)
  if [ $status -ne 0 ]; then
    echo "repeat: FAIL $name: make stopped with status $status, see $repeat_dir/$name.log"
    failed=1
  elif cmp -s $repeat_dir/$name/4_place.odb $reference; then
    echo "repeat: PASS $name: 4_place.odb equal to $reference ($mirrored)"
  else
    echo "repeat: FAIL $name: 4_place.odb differs from $reference ($mirrored)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "repeat: FAIL"
  exit 1
fi
echo "repeat: PASS"
