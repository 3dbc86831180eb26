"""Kolkwitzia-PSE reference model"""

from .budget import Grant, child_need, fund, share_forced, share_grant, split_minimum, split_need
from .candidates import (BT_H, BT_V, NONE, QT, SPLITS, SPLIT_NAMES, TT_H, TT_V, Candidate,
                         children, ctu_root, forced_split, is_forced, is_legal, legal_splits,
                         present_children)
from .ctu import CtuResult, ZeroResidualEngine, engine_price, run_ctu
from .evaluate import Evaluation, NodeSet, evaluate, node_sets
from .pricing import MAX_COST, block_satd, cost, cu_satd
from .registers import RESET, Registers
from .search import AT_ONCE, MAX_POPS, NEVER, ModelError, Pop, SearchResult, search
from .stats import (BlockStats, block_stats, ctu_statistics, image_beats, image_from_beats,
                    statistics_words, tuser_of, valid_size)
from .tree import (END_OF_REQUESTS, END_OF_TREE, TreeNode, best_tree, chosen_tree,
                   decode_request_word, decode_tree_word, error_word, request_word,
                   tree_word, tree_words)
