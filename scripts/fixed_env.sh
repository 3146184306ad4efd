#!/bin/bash
# usage: fixed_env.sh COMMAND [ARG]...
# Runs a flow tool with address-space randomization off and with only the flow's own variables in its
# environment. OpenROAD orders some objects by their addresses, so that with randomization on, or with
# another environment (whose strings shift the heap), the same inputs gave a different global placement
# database and a different routed design. With both fixed, a stage repeats exactly at a given thread count.
set -euo pipefail
keep=(PATH PDK_ROOT PYTHON_EXE LEVEL BUILD BUILD_ROOT FLOW RTL_FILES SDC NUM_THREADS CLOCK_PERIOD
      PLACE_STEP ROUTE_STEP TRUNK_ROUND FINISH_STEP CORNER HANDOFF)
vars=()
for name in "${keep[@]}" $(compgen -v FLAT_ || true); do
    if [[ -v $name ]]; then
        vars+=("$name=${!name}")
    fi
done
# setarch fails when the kernel refuses the personality, and the stage then fails with it
exec setarch "$(uname -m)" --addr-no-randomize env -i "${vars[@]}" "$@"
