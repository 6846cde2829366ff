"""Static drop of each rail at 1.25 times peak power, from a signoff run's power and ir results.

usage: ir_maps.py LEVEL RESULTS OUT [SLICE_RESULTS]

RESULTS is the folder of a signoff run of LEVEL that holds the checks power and ir. For the top, SLICE_RESULTS is
the slice's, whose drop adds to the top's.
"""

import csv
import json
import re
import pathlib
import sys
import tomllib

# the specification's figures
PEAK_FACTOR = 1.25
SRAM_MW = 1.5
TOTAL_LIMIT_PCT = 3.0
SRAM = "fakeram7_128x64"
SLICE = "ptw_slice"
SLICE_COUNT = 8


class Failure(Exception):
    pass


def read_report(results):
    path = results / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except FileNotFoundError:
        raise Failure(f"missing input {path}")
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} has no power and ir results ({error!r})")
    for figure in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Failure(f"{path} has no figure {figure}; run signoff with the checks power and ir")
    return figures, items


def read_instances(results):
    """Liberty power of every instance in mW, by cell."""
    path = results / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"missing input {path}")
    power = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, 2):
            try:
                power.setdefault(row[1], []).append(float(row[5]) * 1e3)
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} is unreadable: {row}")
    return power


def check_peak(level, results, slice_results):
    """The analysed power must be the peak power: the workload's plus 1.5 mW for each SRAM.

    signoff adds each SRAM's estimate (power.macro_mw) to the slice, and at the top counts each slice with its own
    run's power. Returns the analysed power and a line that says how it was made up."""
    figures, _ = read_report(results)
    power = read_instances(results)
    liberty = sum(sum(values) for values in power.values())
    added = figures["power_mw"] - liberty
    if level == SLICE:
        srams = len(power.get(SRAM, []))
        expected = SRAM_MW * srams
        words = f"{srams} SRAMs at {SRAM_MW} mW"
    else:
        slice_figures, _ = read_report(slice_results)
        check_peak(SLICE, slice_results, None)
        slices = len(power.get(SLICE, []))
        if slices != SLICE_COUNT:
            raise Failure(f"{results} counts {slices} instances of {SLICE}, not {SLICE_COUNT}")
        expected = slices * slice_figures["power_mw"]
        words = f"{slices} slices at their own peak of {slice_figures['power_mw']:.2f} mW"
    if expected <= 0 or abs(added - expected) > 0.01 * expected:
        raise Failure(f"the analysed {figures['power_mw']:.2f} mW holds {added:.2f} mW beside the cells' Liberty power, "
                      f"not the {expected:.2f} mW of {words}, so it is not the peak power")
    return figures["power_mw"], f"{liberty:.2f} mW of cells and {added:.2f} mW of {words}"


def read_drops(path, supply):
    """(drop in volts, instance, x, y) for every row of a voltage file; a power net drops below the supply."""
    if not path.is_file():
        raise Failure(f"missing input {path}")
    points = []
    with open(path) as stream:
        rows = csv.DictReader(stream)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not columns <= {name.strip() for name in rows.fieldnames}:
            raise Failure(f"{path} lacks the columns {sorted(columns)}")
        for number, row in enumerate(rows, 2):
            row = {key.strip(): value for key, value in row.items() if key}
            try:
                points.append((float(row["Voltage"]), row["Instance"].replace("\\", ""),
                               float(row["X location"]), float(row["Y location"])))
            except (TypeError, ValueError, AttributeError):
                raise Failure(f"{path} line {number} is unreadable")
    if not points:
        raise Failure(f"{path} holds no voltages")
    power_net = sorted(point[0] for point in points)[len(points) // 2] > supply / 2
    return [(supply - volts if power_net else volts, *rest) for volts, *rest in points]


def draw(points, limit_mv, title, image):
    """A map of the worst scaled drop in each tile, in eleven colours: ten steps up to the limit, and over it."""
    import klayout.db as kdb
    import klayout.lay as lay

    colours = [0x2040a0, 0x2060c0, 0x2090d0, 0x20b0b0, 0x40c080, 0x80d040, 0xc0d020, 0xf0c020, 0xf09020, 0xe06020, 0xc00000]
    left = min(point[2] for point in points)
    right = max(point[2] for point in points)
    bottom = min(point[3] for point in points)
    top = max(point[3] for point in points)
    tile = max(right - left, top - bottom) / 120 or 1.0
    worst = {}
    for drop_mv, _, x, y in points:
        key = (int((x - left) / tile), int((y - bottom) / tile))
        worst[key] = max(worst.get(key, 0.0), drop_mv)

    picture = kdb.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("map")
    layers = [picture.layer(step + 1, 0) for step in range(len(colours))]
    text_layer = picture.layer(100, 0)
    units = 1000
    for (column, row), drop_mv in worst.items():
        step = min(int(drop_mv / limit_mv * 10), 10) if limit_mv > 0 else 10
        x, y = left + column * tile, bottom + row * tile
        cell.shapes(layers[step]).insert(kdb.Box(round(x * units), round(y * units), round((x + tile) * units), round((y + tile) * units)))

    # legend under the map
    key_width = (right - left) / len(colours)
    key_top = bottom - 0.08 * (top - bottom)
    key_bottom = key_top - 0.05 * (top - bottom)
    for step in range(len(colours)):
        x = left + step * key_width
        cell.shapes(layers[step]).insert(kdb.Box(round(x * units), round(key_bottom * units), round((x + 0.9 * key_width) * units), round(key_top * units)))
        label = f">{limit_mv:.2f}" if step == 10 else f"{limit_mv * (step + 1) / 10:.2f}"
        cell.shapes(text_layer).insert(kdb.Text(label, round(x * units), round((key_bottom - 0.04 * (top - bottom)) * units)))
    cell.shapes(text_layer).insert(kdb.Text("mV", round((left + len(colours) * key_width) * units), round(key_bottom * units)))
    cell.shapes(text_layer).insert(kdb.Text(title, round(left * units), round((top + 0.04 * (top - bottom)) * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for step, colour in enumerate(colours):
        props = lay.LayerPropertiesNode()
        props.source = f"{step + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"100/0@{index + 1}"
    props.frame_color = 0x000000
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    ratio = (top - bottom) * 1.3 / (right - left)
    view.save_image(str(image), 1200, max(300, round(1200 * ratio)))


def rail_results(level, results):
    """{rail: (worst scaled drop in mV, its share of the supply in %, instance, x, y, points in mV)}."""
    figures, items = read_report(results)
    supply = figures["ir_drop_mv"] / 1e3 / (figures["ir_drop_pct"] / 100)
    rails = {}
    for rail in ("VDD", "VSS"):
        points = read_drops(results / "ir" / f"{rail}.voltage.csv", supply)
        worst = max(points)
        # signoff's own worst of the rail, to make sure the file was read as it was
        item = items.get(f"drop/{rail}")
        # the item reads "1.6831 % (at most 0.6), 11.8 mV at INSTANCE (X, Y)"
        found = item and re.search(r"([0-9.]+) mV at ", item.get("text", ""))
        if not found:
            raise Failure(f"{results / 'report.json'} gives no worst drop of {rail}")
        stated_mv = float(found.group(1))
        if not 0.99 * stated_mv <= worst[0] * 1e3 <= 1.1 * stated_mv + 0.01:
            raise Failure(f"{rail}: the voltage file's worst drop is {worst[0] * 1e3:.3g} mV, "
                          f"and signoff states {stated_mv:.3g} mV")
        scaled = [(drop * 1e3 * PEAK_FACTOR, *rest) for drop, *rest in points]
        worst_mv, instance, x, y = max(scaled)
        rails[rail] = (worst_mv, 100 * worst_mv / 1e3 / supply, instance, x, y, scaled)
    return supply, rails


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    level, results, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    slice_results = pathlib.Path(sys.argv[4]) if len(sys.argv) == 5 else None
    out.mkdir(parents=True, exist_ok=True)
    summary = out / f"{level}_summary.txt"
    lines = []
    failures = []
    try:
        if level not in (SLICE, "ptw_top") or (level == SLICE) != (slice_results is None):
            raise Failure("give ptw_slice with its results, or ptw_top with its results and the slice's")
        limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())
        share_pct = limits["limits"]["ir_drop_pct"] * PEAK_FACTOR
        peak_mw, made_of = check_peak(level, results, slice_results)
        supply, rails = rail_results(level, results)
        inner = rail_results(SLICE, slice_results)[1] if slice_results else {}

        lines.append(f"static drop of {level} at {PEAK_FACTOR} times peak power, from {results}")
        lines.append(f"peak power {peak_mw:.2f} mW ({made_of}), analysed at {PEAK_FACTOR * peak_mw:.2f} mW")
        lines.append(f"supply {supply:.3f} V; this level's limit {share_pct:.2f}% ({share_pct * supply * 10:.2f} mV)"
                     + (f", with the slice's drop {TOTAL_LIMIT_PCT:.1f}%" if inner else ""))
        lines.append("")
        lines.append(f"{'rail':6} {'worst (mV)':>10} {'worst (%)':>10} {'limit (%)':>10}  place")
        for rail, (worst_mv, worst_pct, instance, x, y, points) in rails.items():
            lines.append(f"{rail:6} {worst_mv:10.2f} {worst_pct:10.3f} {share_pct:10.2f}  {instance} ({x:g}, {y:g})")
            if worst_pct > share_pct:
                failures.append(f"{level} {rail} drops {worst_mv:.2f} mV ({worst_pct:.3f}%) at {instance}, "
                                f"over this level's {share_pct:.2f}%")
            if rail in inner:
                total = worst_pct + inner[rail][1]
                lines.append(f"{rail + '+':6} {worst_mv + inner[rail][0]:10.2f} {total:10.3f} {TOTAL_LIMIT_PCT:10.2f}  top and slice added")
                if total > TOTAL_LIMIT_PCT:
                    failures.append(f"{rail} drops {total:.3f}% from the bumps through the slice, over {TOTAL_LIMIT_PCT}%")
            image = out / f"{level}_{rail}.png"
            draw(points, share_pct * supply * 10, f"{level} {rail} static drop at {PEAK_FACTOR} x peak power, "
                 f"worst {worst_mv:.2f} mV ({worst_pct:.3f}%)", image)
            lines.append(f"{'':6} map {image}")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot read the inputs: {error!r}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or [f"PASS {level} static drop at {PEAK_FACTOR} x peak power"]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
