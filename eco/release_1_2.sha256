# SHA-256 of release 1.2's databases and netlists, written by scripts/base_hashes.sh
# from a build of 5e74dc8
0b8dddf5b5ccbe4893cc325ae91ceb75d6b283cc8cf79c53bb7eb259b46d72c6  build/flow/close.def
35b82bdd370dfe1401dc57868abcf4006476cd56f23ae53e414f4bf6ae6993d9  build/flow/close.v
4c1b46fafaf0669d791462babc09c3d675136f7b65d880411cc71fcc9b6be3c2  build/flow/eco.def
6b9fd5ffa1f69b24b0e0241c23b1daeca743e39d95a99be9f56101ee20a50b9f  build/flow/eco.v
