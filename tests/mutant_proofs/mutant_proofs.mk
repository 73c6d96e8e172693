# Tile mutants that the bench misses: tests that catch them, and proofs that they change no port

.PHONY: mutant-proofs mutant-proofs-planted

mutant-proofs:
	@tests/mutant_proofs/run_mutant_proofs.sh main

# Each proof on a planted change that does reach a port. Every line must show the proof failing.
mutant-proofs-planted:
	@tests/mutant_proofs/run_mutant_proofs.sh planted
