#!/usr/bin/env python3
# Map and layout picture overlay check
import argparse
import sys
from pathlib import Path

import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser(description="Check that IR and EM maps lay over the layout picture pixel for pixel")
parser.add_argument("layout", type=Path, help="layout picture of flow/layout_image.py")
parser.add_argument("maps", type=Path, nargs="+", help="maps of scripts/em_check.py")
args = parser.parse_args()


def say(text):
    print(f"map_overlay: {text}", flush=True)


def read(path):
    if not path.is_file():
        say(f"FAILED, no picture {path}")
        sys.exit(1)
    pixels = lay.PixelBuffer.read_png(str(path))
    width, height = pixels.width(), pixels.height()
    return np.array([[pixels.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)], dtype=np.uint32)


def run_holding(line, start):
    end = start
    while end + 1 < len(line) and line[end + 1]:
        end += 1
    return end


def longest_run(line):
    padded = np.concatenate(([0], line.astype(np.int8), [0]))
    edges = np.flatnonzero(np.diff(padded))
    return int((edges[1::2] - edges[0::2]).max()) if len(edges) else 0


# Find the die outline
# The outline is the outermost closed frame of drawn pixels that spans more than half the picture. The
# colour bar of a map lies right of the die, so the right and bottom edges are followed from the top left
# corner instead of taken as the outermost lines.
def die_box(image):
    ink = image != image[0, 0]
    height, width = ink.shape
    columns = [x for x in range(width) if longest_run(ink[:, x]) > height // 2]
    rows = [y for y in range(height) if longest_run(ink[y, :]) > width // 2]
    if not columns or not rows:
        return None
    left, top = columns[0], rows[0]
    if not ink[top, left]:
        return None
    right = run_holding(ink[top, :], left)
    bottom = run_holding(ink[:, left], top)
    if not (ink[top:bottom + 1, right].all() and ink[bottom, left:right + 1].all()):
        return None
    return left, top, right, bottom


# Take the drawn pixels between the die's bottom edge and the caption of a map
def scale_bar(image, box):
    left, top, right, bottom = box
    ink = image != image[0, 0]
    return ink[bottom + 2:bottom + 50, left:right + 1]


# Find the pads that a map outlines in black inside the die
def pad_boxes(image, box):
    left, top, right, bottom = box
    black = np.zeros(image.shape, dtype=bool)
    black[top + 2:bottom - 1, left + 2:right - 1] = image[top + 2:bottom - 1, left + 2:right - 1] == 0
    seen = np.zeros_like(black)
    boxes = []
    for y, x in zip(*np.nonzero(black)):
        if seen[y, x]:
            continue
        seen[y, x] = True
        stack, members = [(y, x)], []
        while stack:
            cy, cx = stack.pop()
            members.append((cy, cx))
            for ny in (cy - 1, cy, cy + 1):
                for nx in (cx - 1, cx, cx + 1):
                    if black[ny, nx] and not seen[ny, nx]:
                        seen[ny, nx] = True
                        stack.append((ny, nx))
        rows, columns = zip(*members)
        if max(rows) - min(rows) >= 8 and max(columns) - min(columns) >= 8:
            boxes.append((min(columns), min(rows), max(columns), max(rows)))
    return boxes


# Count the pad edges of a map that the layout picture draws in full on the same pixels
def pad_edges(layout, boxes):
    ink = layout != layout[0, 0]
    drawn = 0
    for left, top, right, bottom in boxes:
        drawn += sum(bool(edge.all()) for edge in (ink[top:bottom + 1, left], ink[top:bottom + 1, right],
                                                   ink[top, left:right + 1], ink[bottom, left:right + 1]))
    return drawn


def describe(bar):
    rows = [y for y in range(bar.shape[0]) if longest_run(bar[y]) > 20]
    if not rows:
        return "none"
    return f"{longest_run(bar[rows[0]])} by {len(rows)} pixels, {int(bar.sum())} pixels with its label"


failures = 0
say(f"reading {args.layout}")
layout = read(args.layout)
layout_box = die_box(layout)
if layout_box is None:
    say(f"FAILED, no die outline found in {args.layout}")
    sys.exit(1)
layout_bar = scale_bar(layout, layout_box)
say(f"layout picture {layout.shape[1]} x {layout.shape[0]}, die box {layout_box}, scale bar {describe(layout_bar)}")
for path in args.maps:
    image = read(path)
    box = die_box(image)
    problems = []
    if image.shape != layout.shape:
        problems.append(f"size {image.shape[1]} x {image.shape[0]} against {layout.shape[1]} x {layout.shape[0]}")
    if box is None:
        problems.append("no die outline found")
    elif box != layout_box:
        shift = tuple(mine - theirs for mine, theirs in zip(box, layout_box))
        problems.append(f"die box {box} against {layout_box}, off by {shift}")
    else:
        bar = scale_bar(image, box)
        if not np.array_equal(bar, layout_bar):
            problems.append(f"scale bar differs in {int((bar != layout_bar).sum())} pixels")
        pads = pad_boxes(image, box)
        drawn = pad_edges(layout, pads) if image.shape == layout.shape else 0
        if not pads:
            problems.append("no supply pad outlined")
        elif drawn < 4 * len(pads):
            problems.append(f"{4 * len(pads) - drawn} of {4 * len(pads)} pad edges are not drawn on the same pixels "
                            f"in the layout picture")
    if problems:
        failures += 1
        say(f"{path.name}: FAILED, " + ", ".join(problems))
    else:
        say(f"{path.name}: {image.shape[1]} x {image.shape[0]}, die box {box}, scale bar the same in every pixel, "
            f"{len(pads)} supply pads whose {drawn} edges the layout picture draws on the same pixels")

if failures:
    say(f"FAILED, {failures} of {len(args.maps)} maps do not lay over the layout picture")
    sys.exit(1)
say(f"PASSED, {len(args.maps)} maps lay over the layout picture")
