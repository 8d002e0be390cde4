import argparse

import klayout.db as db

# M8 supply strips as pdngen once cut them at the top's north edge: a strip of
# 124 nm and one of 62 nm, 40 nm apart end to end, below an M9 strap
SHAPES = {
    80: [(0.0, 4.0, 20.0, 6.0), (0.0, 7.774, 11.968, 7.898), (12.008, 7.805, 20.0, 7.867)],
    90: [(14.1, 0.0, 16.1, 8.0)],
}


def main():
    parser = argparse.ArgumentParser(description="a small layout with a gap at a short M8 edge")
    parser.add_argument("output")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edge_sample")
    for number, boxes in SHAPES.items():
        index = layout.layer(number, 0)
        for box in boxes:
            top.shapes(index).insert(db.DBox(*box))
    layout.write(arguments.output)


if __name__ == "__main__":
    main()
