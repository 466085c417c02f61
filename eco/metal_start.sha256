6d99223d8ed12fbe74489e3410726ce5fab930e0872a6b95f360afa9904845e2  build/mre_compact/final/mre.def
