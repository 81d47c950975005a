#!/bin/bash
# One step of the ECO stage, its wall time added to a table

times=$1
name=$2
shift 2
start=$(date +%s)
"$@"
status=$?
result=""
if [ $status -ne 0 ]; then
  result=" FAILED"
fi
echo "$name $(( $(date +%s) - start )) s$result" >> "$times"
exit $status
