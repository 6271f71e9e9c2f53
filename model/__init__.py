from .package import HA, Layout, Package
from .slice import (D2D, MESH, PORTS, Decision, Entry, Hold, InvariantError, Message, ProtocolError,
                    Request, SliceModel, pair_of)
from .system import Environment, StallError, memory_value
from .top import RegisterBlock, TopModel, slice_of
