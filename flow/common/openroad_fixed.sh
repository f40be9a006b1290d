#!/bin/sh
# openroad with address randomization off. the top's flow walks some cells in
# the order of their addresses, and with randomization on two clean builds of
# one commit differed from the clock tree on.
if setarch "$(uname -m)" -R true 2>/dev/null; then
  exec setarch "$(uname -m)" -R openroad "$@"
fi
echo "openroad_fixed.sh: setarch -R is refused here, so the run may not repeat" >&2
exec openroad "$@"
