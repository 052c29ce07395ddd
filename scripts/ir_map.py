import argparse
import csv
import struct
import zlib


def ramp(fraction):
    # Blue through green and yellow to red.
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for a ground rail")
    parser.add_argument("--nominal", type=float, default=0.63, help="supply voltage for the percentage")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    parser.add_argument("--scale", type=float, default=0.0, help="drop in mV at full red; 0 takes the worst")
    arguments = parser.parse_args()

    drops = {}
    width = height = 0
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            column = int(float(row["X location"]) / arguments.bin)
            line = int(float(row["Y location"]) / arguments.bin)
            drop = abs(arguments.supply - float(row["Voltage"])) * 1000
            drops[(column, line)] = max(drop, drops.get((column, line), 0.0))
            width = max(width, column + 1)
            height = max(height, line + 1)
    if not drops:
        raise SystemExit(f"{arguments.voltages}: no voltage read")

    worst = max(drops.values())
    scale = arguments.scale or worst
    rows = []
    for line in reversed(range(height)):
        rows.append([ramp(min(drops[(column, line)] / scale, 1.0)) if (column, line) in drops else (255, 255, 255)
                     for column in range(width)])
    write_png(arguments.png, width, height, rows)
    print(f"{arguments.png}: worst {worst:.1f} mV ({worst / arguments.nominal / 10:.2f}%), full red at {scale:.1f} mV")


if __name__ == "__main__":
    main()
