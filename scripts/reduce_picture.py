#!/usr/bin/env python3
"""Scales a layout picture to 2/3 and writes it with a palette of at most 256 colors: reduce_picture.py IN OUT."""
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, 'rb').read()
    pos = 8; idat = b''; w = h = None
    while pos < len(data):
        length, kind = struct.unpack('>I4s', data[pos:pos+8]); chunk = data[pos+8:pos+8+length]; pos += 12 + length
        if kind == b'IHDR':
            w, h, depth, ctype = struct.unpack('>IIBB', chunk[:10])
        elif kind == b'IDAT':
            idat += chunk
    channels = {2: 3, 6: 4}[ctype]
    raw = zlib.decompress(idat); stride = w * channels
    out = np.zeros((h, stride), dtype=np.uint8); prev = np.zeros(stride, dtype=np.int32)
    for y in range(h):
        f = raw[y*(stride+1)]; line = np.frombuffer(raw[y*(stride+1)+1:(y+1)*(stride+1)], dtype=np.uint8).astype(np.int32)
        cur = np.zeros(stride, dtype=np.int32)
        if f == 0: cur = line
        elif f == 2: cur = (line + prev) & 255
        else:
            for x in range(stride):
                a = cur[x-channels] if x >= channels else 0; b = prev[x]; c = prev[x-channels] if x >= channels else 0
                if f == 1: p = a
                elif f == 3: p = (a + b) // 2
                else:
                    pa, pb, pc = abs(b - c), abs(a - c), abs(a + b - 2*c)
                    p = a if pa <= pb and pa <= pc else (b if pb <= pc else c)
                cur[x] = (line[x] + p) & 255
        out[y] = cur; prev = cur
    return out.reshape(h, w, channels)[:, :, :3]
def write_palette_png(path, img):
    h, w, _ = img.shape
    flat = img.reshape(-1, 3); colors, index = np.unique(flat, axis=0, return_inverse=True)
    assert len(colors) <= 256, len(colors)
    idx = index.reshape(h, w).astype(np.uint8)
    raw = b''.join(b'\x00' + idx[y].tobytes() for y in range(h))
    def chunk(kind, body): return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)
    png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', w, h, 8, 3, 0, 0, 0)) + chunk(b'PLTE', colors.astype(np.uint8).tobytes()) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
    open(path, 'wb').write(png)
img = read_png(sys.argv[1])
h, w, _ = img.shape
ys = (np.arange(int(h * 2 / 3)) * 1.5).astype(int); xs = (np.arange(int(w * 2 / 3)) * 1.5).astype(int)
small = img[ys][:, xs]
flat = small.reshape(-1, 3)
# Eight levels a channel when the picture has more colors than a palette holds
if len(np.unique(flat, axis=0)) > 256:
    small = (small // 32) * 32 + 16
write_palette_png(sys.argv[2], small)
