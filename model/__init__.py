# Bimini-SPU reference models
