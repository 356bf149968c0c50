# Simulator for the project's own checks

SIMULATE := tools/simulate.sh
