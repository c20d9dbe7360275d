"""Start database with a register that the new netlist lacks"""

# Deliberate test bug: a flop that no netlist has is added to the start database, as if the ECO started from a
# database of another netlist. The netlist patch must stop instead of treating the flop as unchanged.

import os
import sys

import odb

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"unknown_start_register: {output} is in the real build")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sky130_fd_sc_hd__sdfxtp_1")
register = odb.dbInst_create(block, master, "u_stab_mon.stale_q$_DFF_P_")
register.findITerm("Q").connect(odb.dbNet_create(block, "u_stab_mon.stale_q"))
print("unknown_start_register: added u_stab_mon.stale_q")
odb.write_db(database, output)
print(f"unknown_start_register: wrote {output}")
