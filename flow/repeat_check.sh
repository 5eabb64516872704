#!/bin/bash
# ======================================================================
# repeat_check.sh: placement rebuilt under two processor feature sets
# ======================================================================

set -u
result_dir=$1
repeat_dir=$2
masked_features=glibc.cpu.hwcaps=-AVX2,-FMA

rm -rf $repeat_dir
for variant in native masked; do
  mkdir -p $repeat_dir/$variant
  cp $result_dir/3_pdn.odb $result_dir/3_pdn.stamp $repeat_dir/$variant/
done

# Both builds through make, side by side
${MAKE:-make} --no-print-directory -o $repeat_dir/native/3_pdn.odb place \
  RESULT_DIR=$repeat_dir/native > $repeat_dir/native.log 2>&1 &
native_job=$!
env GLIBC_TUNABLES=$masked_features ${MAKE:-make} --no-print-directory -o $repeat_dir/masked/3_pdn.odb place \
  RESULT_DIR=$repeat_dir/masked > $repeat_dir/masked.log 2>&1 &
masked_job=$!
wait $native_job
native_status=$?
wait $masked_job
masked_status=$?

# Verdicts
failed=0
reference=$result_dir/4_place.odb

if [ $native_status -ne 0 ]; then
  echo "repeat: FAIL native features: make stopped with status $native_status, see $repeat_dir/native.log"
  failed=1
elif cmp -s $repeat_dir/native/4_place.odb $reference; then
  echo "repeat: PASS native features: 4_place.odb equal to $reference"
else
  echo "repeat: FAIL native features: 4_place.odb differs from $reference"
  failed=1
fi

if [ $masked_status -eq 0 ] && cmp -s $repeat_dir/masked/4_place.odb $reference; then
  echo "repeat: PASS $masked_features: 4_place.odb equal to $reference"
elif [ $masked_status -ne 0 ] && grep -q '^maths check:' $repeat_dir/masked.log; then
  echo "repeat: PASS $masked_features: stopped at the maths check"
  grep '^maths check:' $repeat_dir/masked.log | head -n 1
elif [ $masked_status -ne 0 ]; then
  echo "repeat: FAIL $masked_features: make stopped with status $masked_status, see $repeat_dir/masked.log"
  failed=1
else
  echo "repeat: FAIL $masked_features: 4_place.odb differs from $reference"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "repeat: FAIL"
  exit 1
fi
echo "repeat: PASS"
