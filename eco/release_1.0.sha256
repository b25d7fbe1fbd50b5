0e0249578c78ac0694ba53082f1458793e8807137baeaaa245a9045fd15016de  build/flow/final.def
1b7300e7505b2e407e904575688c7b8d9188d698568ed6ed5e8d120aa10c8799  build/flow/final.v
