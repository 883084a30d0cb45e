# Rotated round-key bank, key_valid moved to the east end and a cell in a halo
bank = block.findInst("u_rk_bank0\\/u_ram")
bank.setOrient("R90")

die = block.getDieArea()
pin = block.findBTerm("key_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.getDX()
height = box.getDY()
odb.dbBox.destroy(box)
east = die.xMax() - 8 * block.getDbUnitsPerMicron()
odb.dbBox_create(pin, layer, east, die.yMax() - height, east + width, die.yMax())

tank = block.findInst("u_ctr_mem\\/u_ram").getBBox()
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("AND2"):
        inst.setLocation(tank.xMax() + 100, tank.yMin() + 1000)
        break
