# Rotated round-key bank, outside its halo blockage, and key_valid moved to the east end
bank = block.findInst("u_rk_bank0\\/u_ram")
bank.setPlacementStatus("PLACED")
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
