import pathlib
import sys

# Put the model and the shared checks on the path under any import mode
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE))
