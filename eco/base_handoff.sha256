a99d011d331b8f8ea0ff1174783f936debf90734cbe6696d5242912d12a0d3b5  build/eco/12_final.def
