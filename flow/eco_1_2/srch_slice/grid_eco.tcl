# Grid metal added by the metal ECO.
