# =============================================================================
# registers.py -- tile and top register maps
# =============================================================================


class TileAddress:
    CONTROL        = 0x00
    COMMAND        = 0x01
    STATUS         = 0x02
    WINDOW         = 0x03
    MIN_COUNT      = 0x04
    DECAY          = 0x05
    MIN_SWING      = 0x06
    FILTER         = 0x07
    DWELL          = 0x08
    QUALIFY        = 0x09
    LOCK_WINDOW    = 0x0A
    FRACTION       = 0x10
    HYSTERESIS     = 0x11
    MANUAL_LOW     = 0x12
    MANUAL_MID     = 0x13
    MANUAL_HIGH    = 0x14
    UNIT_INTERVAL  = 0x15
    WIDTH_LIMIT    = 0x16
    RUN_LIMIT      = 0x17
    TOP_LEVEL      = 0x20
    BASE_LEVEL     = 0x21
    THRESHOLD_LOW  = 0x22
    THRESHOLD_MID  = 0x23
    THRESHOLD_HIGH = 0x24
    HALVINGS       = 0x25
    ABOVE_BIN      = 0x40
    BELOW_BIN      = 0x80


class TopAddress:
    IDENT         = 0x00
    CONTROL       = 0x01
    SOURCE_MASK   = 0x02
    LEVEL_QUALIFY = 0x03
    HOLDOFF       = 0x04
    TRIGGER_COUNT = 0x05


# Tile registers that hold a written value
TILE_RESET = {
    TileAddress.CONTROL:       0,
    TileAddress.WINDOW:        7 << 16,
    TileAddress.MIN_COUNT:     64,
    TileAddress.DECAY:         65536,
    TileAddress.MIN_SWING:     256,
    TileAddress.FILTER:        4,
    TileAddress.DWELL:         0,
    TileAddress.QUALIFY:       0x1F,
    TileAddress.LOCK_WINDOW:   32,
    TileAddress.FRACTION:      26 | (128 << 8) | (230 << 16),
    TileAddress.HYSTERESIS:    8 | (8 << 8) | (8 << 16),
    TileAddress.MANUAL_LOW:    1024,
    TileAddress.MANUAL_MID:    2048,
    TileAddress.MANUAL_HIGH:   3072,
    TileAddress.UNIT_INTERVAL: 0x400,
    TileAddress.WIDTH_LIMIT:   0,
    TileAddress.RUN_LIMIT:     0,
}

TILE_WRITE_MASK = {
    TileAddress.CONTROL:       0x00000003,
    TileAddress.WINDOW:        0x000F0FFF,
    TileAddress.MIN_COUNT:     0x0000FFFF,
    TileAddress.DECAY:         0x00FFFFFF,
    TileAddress.MIN_SWING:     0x00000FFF,
    TileAddress.FILTER:        0x0000000F,
    TileAddress.DWELL:         0x00000FFF,
    TileAddress.QUALIFY:       0x001F1F1F,
    TileAddress.LOCK_WINDOW:   0x00000FFF,
    TileAddress.FRACTION:      0x00FFFFFF,
    TileAddress.HYSTERESIS:    0x00FFFFFF,
    TileAddress.MANUAL_LOW:    0x00000FFF,
    TileAddress.MANUAL_MID:    0x00000FFF,
    TileAddress.MANUAL_HIGH:   0x00000FFF,
    TileAddress.UNIT_INTERVAL: 0x00000FFF,
    TileAddress.WIDTH_LIMIT:   0x0000FFFF,
    TileAddress.RUN_LIMIT:     0x0000FFFF,
}

TILE_SHADOW = (
    TileAddress.FRACTION,
    TileAddress.HYSTERESIS,
    TileAddress.MANUAL_LOW,
    TileAddress.MANUAL_MID,
    TileAddress.MANUAL_HIGH,
    TileAddress.UNIT_INTERVAL,
    TileAddress.WIDTH_LIMIT,
    TileAddress.RUN_LIMIT,
)

# Top registers that hold a written value
TOP_IDENT = 0x54524731

TOP_RESET = {
    TopAddress.CONTROL:       0,
    TopAddress.SOURCE_MASK:   0xFF,
    TopAddress.LEVEL_QUALIFY: 0,
    TopAddress.HOLDOFF:       0,
}

TOP_WRITE_MASK = {
    TopAddress.CONTROL:       0x00000001,
    TopAddress.SOURCE_MASK:   0x000000FF,
    TopAddress.LEVEL_QUALIFY: 0x0000FFFF,
    TopAddress.HOLDOFF:       0x00FFFFFF,
}


def byte_field(value, index):
    return (value >> (8 * index)) & 0xFF
