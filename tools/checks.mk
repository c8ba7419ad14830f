# The four-state simulator of the project's own checks. The check scripts fill in the file list,
# top and cache folder, and add their plusargs. Netlists run from an unknown start with the
# kit's cell models, whose timing checks are left out.
CHECK_SIMULATOR = poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --cache {cache} \
	--build-threads $(CHECK_THREADS)
CHECK_SIMULATOR_VERSION = poppy --version
