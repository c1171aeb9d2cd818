fd79a0630fe5671a26711eed7524a56649fdd0741ccf3a88965769cc6ffa8a5f  build/eco/final.def
