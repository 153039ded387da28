# Small clocked design for the target script tests

import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("platform")
parser.add_argument("odb")
parser.add_argument("--free", action="store_true", help="clock one flip-flop from the port, behind a chain of buffers")
args = parser.parse_args()

tech = Tech()
tech.readLef(f"{args.platform}/lef/asap7_tech_1x_201209.lef")
tech.readLef(f"{args.platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef")
design = Design(tech)
db = tech.getDB()
block = odb.dbBlock_create(odb.dbChip_create(db, db.getTech()), "tiny")
block.setDieArea(odb.Rect(0, 0, 40000, 20000))
block.setCoreArea(odb.Rect(1000, 1000, 39000, 19000))


def net(name):
    created = odb.dbNet_create(block, name)
    created.setSigType("CLOCK")
    return created


def place(name, master, x):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setLocation(x, 2160)
    inst.setPlacementStatus("PLACED")
    return inst


# Clock port and gate
clock = net("core_clk")
odb.dbBTerm_create(clock, "core_clk").setIoType("INPUT")
gated = net("gated_clk")
gate = place("u_gate.u_icg", "ICGx1_ASAP7_75t_R", 2000)
gate.findITerm("CLK").connect(clock)
gate.findITerm("GCLK").connect(gated)
place("u_left.q", "DFFHQNx1_ASAP7_75t_R", 6000).findITerm("CLK").connect(gated)

# Second flip-flop, behind the gate or free-running and late
driver = gated
if args.free:
    driver = clock
    for index in range(12):
        buffer = place(f"chain{index}", "BUFx2_ASAP7_75t_R", 10000 + 2000 * index)
        buffer.findITerm("A").connect(driver)
        driver = net(f"chain{index}_clk")
        buffer.findITerm("Y").connect(driver)
place("u_right.q", "DFFHQNx1_ASAP7_75t_R", 36000).findITerm("CLK").connect(driver)

design.writeDb(args.odb)
