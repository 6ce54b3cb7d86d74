# =============================================================================
# __init__.py -- reference model of the runt trigger
# =============================================================================

from .drive import TileDriver, TopDriver
from .registers import TileAddress, TopAddress
from .tile import THRESHOLD_DELAY, ChannelTile, Request
from .top import TriggerTop, pack_record, unpack_record
