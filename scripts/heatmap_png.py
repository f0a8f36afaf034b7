import argparse
import struct
import zlib


def colour(value):
    # 0% black-blue, 50% green, 100% yellow, above 100% red
    share = max(0.0, min(value / 100.0, 1.0))
    if value > 100.0:
        return (230, 30, 30)
    if share < 0.5:
        return (0, int(40 + 300 * share), int(120 - 160 * share))
    return (int(460 * (share - 0.5)), 190, 40)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    cells = []
    for line in open(args.csv).readlines()[1:]:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        cells.append((x0, y0, x1, y1, value))
    right = max(cell[2] for cell in cells)
    top = max(cell[3] for cell in cells)
    scale = args.width / right
    height = int(top * scale)

    # each pixel shows the worst gcell that covers it
    worst = [[0.0] * args.width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        for row in range(int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + 1)):
            for column in range(int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)):
                if row < height and column < args.width and value > worst[row][column]:
                    worst[row][column] = value
    pixels = [[colour(value) for value in worst[height - 1 - row]] for row in range(height)]
    write_png(args.png, args.width, height, pixels)
    print(f"heat map: {len(cells)} gcells, {sum(1 for cell in cells if cell[4] > 100)} over 100%, {args.png}")


if __name__ == "__main__":
    main()
