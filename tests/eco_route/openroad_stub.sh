#!/bin/bash
# Stand-in for openroad in a test of the top ECO route's restart loop
# (flow/top.mk, 7_2_eco.odb). The ECO stage passes; the route session stops
# with DRT-1231 as STUB_MODE says:
#   crash_once    on the first attempt only
#   crash_always  on every attempt, on a new pin each time
#   repeat        on every attempt, on the same pin
#   other         with another error
# Use, in a checkout whose build/top has no 7_2_eco.odb:
#   touch build/top/7_2_eco.hash build/top/7_1_vt.odb
#   STUB_MODE=crash_once make -o build/top/7_2_eco.hash build/top/7_2_eco.odb \
#     OPENROAD=$PWD/tests/eco_route/openroad_stub.sh
case "$*" in
  *eco_route.tcl*)
    n=$(grep -c . "$ECO_FRESH_PINS")
    echo "stub: eco_route with $n fresh pins"
    case "$STUB_MODE" in
      crash_once) [ "$n" -ge 1 ] && exit 0 ;;
      crash_always) ;;
      repeat) echo "[ERROR DRT-1231] Pin stub_cell\\[0\\]\$_DFF_P_/D does not have access point"; exit 1 ;;
      other) echo "[ERROR DRT-0001] something else"; exit 1 ;;
      *) echo "stub: unknown STUB_MODE '$STUB_MODE'"; exit 1 ;;
    esac
    echo "[ERROR DRT-1231] Pin stub_cell\\[$n\\]\$_DFF_P_/D does not have access point"
    exit 1 ;;
  *) echo "stub: $*" | cut -c1-60; exit 0 ;;
esac
