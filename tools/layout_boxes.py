# Instance boxes of a placed database
# Run with `openroad -python -exit`; OBS_DB names the database and OBS_JSON the output.

import json
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["OBS_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# Collect cells by top-level unit, macros and blockages
boxes = {"die": microns(block.getDieArea()), "cells": [], "macros": [], "blockages": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        boxes["macros"].append([inst.getName()] + microns(inst.getBBox()))
    elif master.getType() == "CORE":
        unit = inst.getName().split(".")[0].split("/")[0]
        boxes["cells"].append([unit] + microns(inst.getBBox()))
for blockage in block.getBlockages():
    boxes["blockages"].append(microns(blockage.getBBox()))

with open(os.environ["OBS_JSON"], "w") as output:
    json.dump(boxes, output)
print(f"{len(boxes['cells'])} cells, {len(boxes['macros'])} macros")
