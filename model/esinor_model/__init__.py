"""Transaction-level reference model of Esinor-DSA."""

from .fields import *  # noqa: F401,F403
from .address import (Descriptor, tile_index, quad_in_tile, linear_address, swizzle,
                      unswizzle, plane_request, meta_line_address, channel_of, bank_of, row_of)
from .memory import Memory
from .axi import AxiRead, AxiWrite, Response, crosses_4k_page, burst_addresses
from .channel import Channel, expansion_image, metadata_fill, metadata_writeback
from .ring import RingPacket
from .block import EsinorModel, Outcome
