"""Start register missing from the start database"""

# Deliberate test bug: one register of the stability monitor is taken out of the start database, as if the ECO
# started from a database that does not hold release 1.0's netlist. The netlist patch must stop.

import os
import sys

import odb

source, output = sys.argv[1:3]

# Refuse to damage the real build, which this tree reaches through its build link
if os.path.islink("build") and os.path.realpath(output).startswith(os.path.realpath("build/sdadc_dbe") + os.sep):
    sys.exit(f"missing_start_register: {output} is in the real build")

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
register = block.findInst("u_stab_mon.hit_q$_SDFF_PN0_")
if register is None:
    sys.exit("missing_start_register: u_stab_mon.hit_q is not in the database")
odb.dbInst_destroy(register)
print("missing_start_register: removed u_stab_mon.hit_q")
odb.write_db(database, output)
print(f"missing_start_register: wrote {output}")
