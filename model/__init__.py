"""Rossano-BF reference model."""

from .decimator import Decimator
from .partition import PartitionModel
from .top import RossanoModel
