c99044b9f6b91933862bf80ec60631aa1afa7f90f8e0d47189d22ab3d453585b  build/mre/final/mre.def
1fdc2ee551bb439d598127caa5e1785b0149e634a8e2ae39f531e10825a45ca4  build/mre_revb/final/mre.def
