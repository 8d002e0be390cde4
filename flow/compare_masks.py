import pya

# a mask differs when the flattened shapes of its layer differ anywhere
base = pya.Layout()
base.read(base_gds)
changed = pya.Layout()
changed.read(changed_gds)
names = {}
for entry in layer_names.split():
    name, number = entry.split("=")
    names[tuple(int(part) for part in number.split("/"))] = name

store = pya.DeepShapeStore()
store.threads = int(threads)
rows = []
for index in base.layer_indexes():
    info = base.get_info(index)
    other = changed.find_layer(info.layer, info.datatype)
    first = pya.Region(base.top_cell().begin_shapes_rec(index), store)
    second = pya.Region(changed.top_cell().begin_shapes_rec(other), store) if other is not None else pya.Region()
    difference = first ^ second
    area = difference.area() / 1e6
    label = names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))
    rows.append((label, "changed" if not difference.is_empty() else "held", area))
for index in changed.layer_indexes():
    info = changed.get_info(index)
    if base.find_layer(info.layer, info.datatype) is None:
        rows.append((names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype)), "new", 0.0))

with open(out_file, "w") as handle:
    handle.write("layer,state,xor_area_um2\n")
    for label, state, area in sorted(rows):
        handle.write("%s,%s,%.4f\n" % (label, state, area))
print("masks: %d changed, %d held" % (sum(1 for row in rows if row[1] != "held"), sum(1 for row in rows if row[1] == "held")))
