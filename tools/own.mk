# Simulator commands of the project's own checks
#
# The check scripts fill in {top} and {files}, the bench's top module and a
# file that lists its sources, and add the bench's plusargs at the end. poppy
# simulates in four states unless it is told otherwise.

OWN_SIM = $(SIM_RUN) --top {top} -f {files}

# Gate-level runs read the kit's cell models without their timing
OWN_SIM_GATES = $(SIM_RUN) -nospecify --top {top} -f {files}
