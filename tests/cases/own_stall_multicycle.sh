#!/bin/bash
# A MULTICYCLE PATH FROM EQ_READY INTO THE STALL
mkdir -p "$(dirname "$2")"
cat > "$2" <<SDC
source $1

# Damaged copy: a multicycle path on the stall's input
set_multicycle_path 2 -setup -from [get_ports eq_ready]
SDC
echo "$2: $1 with a multicycle path from eq_ready"
