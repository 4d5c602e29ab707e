import pya

failures = 0


def report(ok, view, item, detail):
    global failures
    if not ok:
        failures += 1
    print(f"readback: {'ok' if ok else 'FAIL'} {view} {item}: {detail}")


def centre(box):
    return (round(box.center().x, 3), round(box.center().y, 3))


die_side = float(die)

# LEF ABSTRACT
lef_layout = pya.Layout()
lef_layout.read(lef)
macro = lef_layout.cell("konya_dfe")
report(macro is not None, "lef", "macro", f"cells {[cell.name for cell in lef_layout.each_cell()]}")
outline = pya.DBox()
pin_shapes = {}
obstructions = {}
for index in lef_layout.layer_indexes():
    info = lef_layout.get_info(index)
    shapes = list(macro.shapes(index).each()) if macro else []
    if info.name == "OUTLINE":
        for shape in shapes:
            outline += shape.dbbox()
    elif info.name.endswith(".PIN"):
        for shape in shapes:
            pin_shapes.setdefault(info.name, []).append(shape.dbbox())
    elif info.name.endswith(".OBS"):
        obstructions[info.name[:-4]] = len(shapes)
report(abs(outline.width() - die_side) < 0.001 and abs(outline.height() - die_side) < 0.001
       and outline.left == 0 and outline.bottom == 0,
       "lef", "outline", f"{outline.width():.2f} x {outline.height():.2f} um at ({outline.left}, {outline.bottom})")

pin_names = {}
for index in lef_layout.layer_indexes():
    if lef_layout.get_info(index).name.endswith(".LABEL") and macro:
        for shape in macro.shapes(index).each():
            if shape.is_text():
                pin_names.setdefault(shape.text_string, []).append(centre(shape.dbbox()))
lef_pin_count = len(pin_names)
shape_count = sum(len(boxes) for boxes in pin_shapes.values())
print(f"readback: lef pins {lef_pin_count} shapes {shape_count} on {sorted(pin_shapes)}")
print(f"readback: lef obstructions {', '.join(f'{layer} {count}' for layer, count in obstructions.items())}")
for name, count in (("VDD", 6), ("VSS", 6), ("IOVDD", 4), ("IOVSS", 4)):
    found = len(pin_names.get(name, []))
    report(found == count, "lef", f"supply {name}", f"{found} bond pads, {count} expected")
print("readback: lef all pins " + " ".join(sorted(pin_names)))
signals = sorted(name for name in pin_names if name not in ("VDD", "VSS", "IOVDD", "IOVSS"))
print("readback: lef signal pins " + " ".join(signals))

# GDS
gds_layout = pya.Layout()
gds_layout.read(gds)
tops = gds_layout.top_cells()
report(len(tops) == 1 and tops[0].name == "konya_dfe", "gds", "top cell", f"{[cell.name for cell in tops]}")
top = tops[0]
bbox = top.dbbox()
report(abs(bbox.width() - die_side) < 0.001 and abs(bbox.height() - die_side) < 0.001
       and bbox.left == 0 and bbox.bottom == 0,
       "gds", "outline", f"{bbox.width():.2f} x {bbox.height():.2f} um at ({bbox.left}, {bbox.bottom})")
children = {}
for inst in top.each_inst():
    name = gds_layout.cell(inst.cell_index).name
    children.setdefault(name, []).append(inst)
report("sealring" in children, "gds", "seal ring", f"{len(children.get('sealring', []))} sealring instance")

# The kit draws fill on datatype 22 of each layer it fills.
fill_shapes = 0
fill_layers = []
for index in gds_layout.layer_indexes():
    info = gds_layout.get_info(index)
    if info.datatype == 22:
        count = top.shapes(index).size()
        if count:
            fill_layers.append(f"{info.layer}/22")
            fill_shapes += count
report(fill_shapes > 0, "gds", "fill", f"{fill_shapes} shapes on {' '.join(fill_layers)}")

bond_centres = [centre(inst.dbbox()) for inst in children.get("bondpad_70x70", [])]
report(len(bond_centres) == 60, "gds", "bond pads", f"{len(bond_centres)} bondpad_70x70 instances")

# LEF PINS ON THE GDS BOND PADS
covered = {}
for boxes in pin_shapes.values():
    for box in boxes:
        covered.setdefault(centre(box), 0)
        covered[centre(box)] += 1
off_pad = sorted(set(covered) - set(bond_centres))
bare = sorted(set(bond_centres) - set(covered))
shared = sorted(point for point, count in covered.items() if count > 1)
report(not off_pad and not bare and not shared and shape_count == len(bond_centres), "lef", "pins on bond pads",
       f"{shape_count} pin shapes, {len(off_pad)} off a bond pad, {len(bare)} bond pads without a pin, {len(shared)} shared")

print(f"readback: layout failures {failures}")
