"""Python model of the demodulator lane: unit models, the block-level lane, signals and studies."""
