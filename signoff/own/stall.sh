#!/bin/bash
status=0
timing=$(OWN_STALL_MODE=timing bash signoff/own/run.sh own-stall-timing $OPENROAD signoff/own/stall.tcl) || status=1
echo "$timing"
searched=$(basename "$OWN_SDC")
for sdc in $OWN_OTHER_SDCS; do
  OWN_STALL_MODE=exceptions OWN_SDC=$sdc bash signoff/own/run.sh "own-stall-$(basename "$sdc" .sdc)" \
    $OPENROAD signoff/own/stall.tcl || status=1
  searched="$searched, $(basename "$sdc")"
done

figure=$(head -1 <<< "$timing" | sed -n 's/^own-stall timing [^:]*: [A-Z]*, //p' | sed 's/; [0-9]* exceptions in [^;]*;/;/')
if [ $status -eq 0 ]; then
  echo "own-stall: PASS, ${figure}; no exception of $searched covers these paths"
else
  echo "own-stall: FAIL, ${figure:-no timing}; exceptions searched in $searched"
fi
exit $status
