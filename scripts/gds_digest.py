"""Digest of a GDS's layout content, for the released-file comparison.

The library and structure dates are never read, and every group is sorted, so a GDS written again or
in another record order keeps its digest.
"""
import argparse
import hashlib
import sys

import klayout.db as db


def properties(item):
    if not item.has_prop_id():
        return ""
    pairs = sorted((repr(key), repr(value)) for key, value in item.properties().items())
    return " props " + ",".join(f"{key}={value}" for key, value in pairs)


def points(sequence):
    return " ".join(f"{point.x},{point.y}" for point in sequence)


def ring(sequence):
    # start each contour at its leftmost lowest point, so the writer's choice of first point does not count
    contour = [(point.x, point.y) for point in sequence]
    if not contour:
        return ""
    first = contour.index(min(contour))
    contour = contour[first:] + contour[:first]
    return " ".join(f"{x},{y}" for x, y in contour)


def polygon_text(polygon):
    contours = [ring(polygon.each_point_hull())]
    contours += sorted(ring(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))
    return " | ".join(contours)


def trans_text(trans):
    return f"r{trans.angle} m{int(trans.is_mirror())} {trans.disp.x},{trans.disp.y}"


def shape_text(shape):
    if shape.is_box():
        box = shape.box
        text = f"box {box.left},{box.bottom},{box.right},{box.top}"
    elif shape.is_path():
        path = shape.path
        text = (f"path w{path.width} b{path.bgn_ext} e{path.end_ext} round{int(path.round)} "
                f"{points(path.each_point())}")
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = "polygon " + polygon_text(shape.polygon)
    elif shape.is_text():
        label = shape.text
        text = (f"text {label.string!r} {trans_text(label.trans)} s{label.size} f{label.font} "
                f"h{int(label.halign)} v{int(label.valign)}")
    elif shape.is_edge():
        edge = shape.edge
        text = f"edge {edge.p1.x},{edge.p1.y} {edge.p2.x},{edge.p2.y}"
    else:
        raise ValueError(f"shape of unknown kind: {shape}")
    return text + properties(shape)


def instance_text(instance):
    if instance.is_complex():
        trans = instance.dcplx_trans
        place = (f"r{trans.angle!r} m{int(trans.is_mirror())} x{trans.mag!r} "
                 f"{trans.disp.x!r},{trans.disp.y!r}")
    else:
        place = trans_text(instance.trans)
    text = f"inst {instance.cell.name} {place}"
    if instance.is_regular_array():
        text += (f" array {instance.a.x},{instance.a.y} {instance.b.x},{instance.b.y} "
                 f"{instance.na}x{instance.nb}")
    return text + properties(instance)


def layout_digest(path):
    layout = db.Layout()
    layout.read(path)
    digest = hashlib.sha256()
    digest.update(f"dbu {layout.dbu!r}\n".encode())

    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype))
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        digest.update(f"cell {cell.name}\n".encode())

        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            info = layout.get_info(index)
            lines = sorted(shape_text(shape) for shape in shapes.each())
            digest.update(f"layer {info.layer}/{info.datatype} {len(lines)}\n".encode())
            digest.update(("\n".join(lines) + "\n").encode())

        lines = sorted(instance_text(instance) for instance in cell.each_inst())
        digest.update(f"instances {len(lines)}\n".encode())
        digest.update(("\n".join(lines) + "\n").encode())
    return digest.hexdigest()


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Digest of a GDS's layout content.")
    parser.add_argument("gds", nargs="*")
    parser.add_argument("--list", nargs="+", metavar="LEVEL=FOLDER",
                        help="write the released-file list for these levels' final folders")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.list):
        parser.error("give either GDS files or --list")

    try:
        if args.list:
            print("# level file kind digest, written by scripts/gds_digest.py --list")
            for item in args.list:
                level, folder = item.split("=", 1)
                for name in ("acx.def", "acx.v"):
                    print(f"{level} {name} md5 {file_md5(f'{folder}/{name}')}")
                print(f"{level} acx.gds layout {layout_digest(f'{folder}/acx.gds')}")
        else:
            for path in args.gds:
                print(f"{layout_digest(path)}  {path}")
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit(f"gds_digest: {error}")


if __name__ == "__main__":
    main()
