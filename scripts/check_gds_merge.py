"""The partition's layout inside the top's GDS, against the partition's own GDS (KLayout batch)."""
# klayout -b -r scripts/check_gds_merge.py -rd top_gds=TOP.gds -rd port_gds=PORT.gds

failures = []


def report(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return cell.bbox(), cell.child_instances(), shapes


top_layout = pya.Layout()
top_layout.read(top_gds)
port_layout = pya.Layout()
port_layout.read(port_gds)

top_names = [cell.name for cell in top_layout.top_cells()]
port_names = [cell.name for cell in port_layout.top_cells()]
report("top cell", top_names == ["itm_top"], f"top cells {top_names} in {top_gds}")
report("partition cell", port_names == ["itm_port"], f"top cells {port_names} in {port_gds}")

# four placements of a partition that is the partition's own layout
copy = top_layout.cell("itm_port")
if copy is None or copy.is_ghost_cell() or not port_names:
    report("partition merged", False, "itm_port is missing or empty in the top's GDS")
else:
    placed = sum(1 for instance in top_layout.top_cells()[0].each_inst() if instance.cell.name == "itm_port")
    report("partition copies", placed == 4, f"{placed} instances of itm_port in itm_top")
    merged = contents(top_layout, copy)
    own = contents(port_layout, port_layout.top_cells()[0])
    report("partition merged", merged == own,
           f"box {merged[0]}, {merged[1]} instances, {sum(merged[2].values())} shapes in the top's copy; "
           f"box {own[0]}, {own[1]} instances, {sum(own[2].values())} shapes in the partition's GDS")

print("GDS MERGE FAIL: " + " ".join(failures) if failures else "GDS MERGE PASS")
if failures:
    raise SystemExit(1)
